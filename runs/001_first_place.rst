.. ===========================================================================
.. 001_first_place.rst  First placement of both levels on the real RTL
.. ===========================================================================

==========================
Run 001: First placement
==========================

1 Result
========

The real RTL of both levels was synthesized at SS and placed with scan flops,
clock gates, 5% OCV and 30 ps of setup uncertainty, under ideal clocks. The
slice met timing, and the top missed by 119 ps. Overflow and DRC were not
measured, since neither level was routed.

The following table gives the figures of the first synthesis and of
placement. Cells exclude taps and endcaps.

==========  ============  ===========  ============  =========  ==========
Level       Synthesis     Registers    Placed cells  Cell area  WNS
==========  ============  ===========  ============  =========  ==========
tfu_slice   24,739        8,092        27,707        4,822 um2  +47.6 ps
tfu_top     17,776        7,491        32,610        5,060 um2  -119.4 ps
==========  ============  ===========  ============  =========  ==========

The slice holds 3,974 um2 of cells against the planned 3,000, so at 52%
utilization and a height of 129.6 um it is 110.6 um wide instead of 96 um.
The top die follows at 281.0 x 263.5 um.

2 Cause
=======

All failing top paths ran from the east pass-through pins to the first stage
and from the second stage to the west pins. Each input crossed 110 um of
slice on the port's own driver and then passed a chain of buffers with no
wire between them, which timing-driven global placement had put in:

::

     1   19.6   82.8   28.1  498.1 ^ bvh_in_data[448] (in)
     1    0.7   11.5   26.4  963.8 ^ rebuffer2833/Y (BUFx2_ASAP7_75t_R)
     1    0.7   11.3   25.2  989.0 ^ rebuffer2834/Y (BUFx2_ASAP7_75t_R)
     1    0.7   11.6   25.3 1014.3 ^ rebuffer2835/Y (BUFx2_ASAP7_75t_R)
                            1014.3   data arrival time
                             879.0   data required time

Run 002 removed the chains.

3 Not checked
=============

The top constraints as committed stop the floorplan stage on three
unconstrained synchronizer inputs (the reset ports have no input delay), so
the top ran on a copy that adds ``set_input_delay 0`` on ``core_rst_n``
(core_clk) and ``reg_rst_n`` (reg_clk). Hold is not meaningful before the
clock tree.
