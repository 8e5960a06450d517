.. ===========================================================================
.. 008_top_route.rst  Top spine width, crossing nets and routing
.. ===========================================================================

==============================
Run 008: Top to routed GDS
==============================

1 Result
========

The top was built on the routed slice views of run 007, with the four slices
(west R0, east MY) and the three spine memories. The first two tries did not
pass global route. Three changes brought it to a clean route, and each was
judged at the tree or global-route stage before the next run.

The following table gives the top after each change. Setup and hold are at
the tree stage on estimates, and overflow is the total of the global router's
congestion report.

=============================  ==========  ===========  =========  ========  ======  ==========
Change                         Setup SS    TNS          Hold FF    Overflow  Cells   Area (um2)
=============================  ==========  ===========  =========  ========  ======  ==========
Spine 60 um (as planned)       -168.3 ps   -18,430 ps   +5.7 ps    18,736    39,938  5,603.2
Spine 80 um                    -289.1 ps   -51,177 ps   +5.1 ps    3,081     40,816  5,700.3
Crossing nets on M6 and M7     +17.3 ps    0            +6.4 ps    2,347     35,808  5,190.8
Channel rows cut to the spine  +42.1 ps    0            +5.9 ps    0         28,649  4,724.1
=============================  ==========  ===========  =========  ========  ======  ==========

2 Cause and fix
===============

With the planned spine of 60 um the top's own cells already took 4,916 um2 at
placement, against the 2,800 um2 of the plan, and the route overflowed beside
the staging memories. The spine is now sized from the cells after the tree
(5,600 um2) and the memories (4,516 um2) at 50%, which gives 77 um, and is
80.028 um wide (1,482 sites). The die grows to 291.9 x 263.5 um.

The wider spine alone made timing worse. Every failing path ran from the
second pass-through stage to a west pin, through a chain of up to fifteen
small buffers:

::

     2    6.6   91.6  101.3  531.0 ^ u_bvh.stage2_data_q[274]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    4.0   19.3   35.0  593.9 v load_slew9378/Y (BUFx3_ASAP7_75t_L)
     1    0.5    8.9   24.3  619.8 v load_slew9379/Y (BUFx2_ASAP7_75t_L)
     ...
     1   28.7   18.0   27.7 1071.3 v load_slew20787/Y (BUFx24_ASAP7_75t_SL)
               157.0   51.7 1123.1 v bvh_out_data[274] (out)

Repair had judged the 106 um across a slice by the average wire of all
layers, and its buffers could only stand in the spine or in the row channel
between the slices. The nets of the west and east pins are now held to M6 and
M7, where the wire across a slice needs no buffer. Over 4,700 cells, most of
them repair buffers, still stood in the row channel outside the spine and
jammed the routes over it, so the channel rows are cut back to the spine and
the channel stays plain as the plan has it.

3 Detailed route
================

The first complete run routed with no marker and ended 31.5 ps short of
setup at one end and 8.4 ps short of hold at FF on extracted wires, with 29
slew faults. A repair round on extracted wires was added after the detailed
route.

The next build picked up new top RTL, and its route then left 33 spacing
markers at the east edge of the spine beside slice 1, where the 600 L2 wires
drop from M6 at two tracks a pin. The west and east pins are now spread over
their whole window (four M6 tracks a pin for the L2 group), and the via
stacks from M5 to M8 use a cut pitch of 0.114 um, since the stock V6 arrays
break the spacing rule. The route then closed in its first pass of 38 s
against 14 minutes before.

The following table gives the top at the end of the flow, on extracted
wires, before and after the pins were spread.

==========================  ============  ============
Figure (6_final)            Packed pins   Spread pins
==========================  ============  ============
Setup SS                    -31.5 ps      +32.5 ps
Hold SS                     -2.4 ps       +14.4 ps
Hold FF                     -8.4 ps       +4.0 ps
Router DRC                  0             0
Slew faults                 29            0
Hold buffer area            3.96%         4.99%
SLVT cells                  8.5%          6.6%
Cells                       35,864        37,945
==========================  ============  ============

The packed run had no repair on extracted wires, which accounts for most of
the timing difference.

4 Not checked
=============

Sign-off was not run on the top. Flat timing across the slice boundary was
not run, so the top's timing rests on the slice's Liberty views.
