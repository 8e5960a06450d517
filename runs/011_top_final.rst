.. ===========================================================================
.. 011_top_final.rst  Top on the final slice views, east pin windows
.. ===========================================================================

====================================
Run 011: Top on the final slice
====================================

1 Cause
=======

The top was built again on the slice views of run 010, with the same scan
enable and port buffer changes. The sign-off timing check passed, and the
electrical check found 15 pins over the slew limit:

::

  fail slew/func/SS: 15 pins over; worst input155/A 0.1608 ns (at most 0.15),
       input90/A 0.1598 ns (at most 0.15)

Each was the input buffer of a pass-through input (bvh_in_data), standing at
the east edge of the spine behind 107 um of M6 across slice 3. The
pass-through inputs had the window from 5 um to 81.8 um of the east edge,
which they filled at two tracks a pin, so each wire ran beside two neighbours
over the whole slice.

2 Fix
=====

The east edge is now split at its middle, the pass-through inputs below and
the L2 ports above, as the west edge already was. Both groups are spread over
their window, which gives every east pin three M6 tracks.

3 Result
========

The following table gives the top before and after the change, as the flow
reports it at 6_final on extracted wires.

==========================  ============  ============
Figure                      Run 010       Run 011
==========================  ============  ============
Setup SS                    +10.8 ps      +15.5 ps
Hold SS                     +15.1 ps      +8.7 ps
Hold FF                     +3.2 ps       +3.0 ps
Overflow                    0             0
Router DRC                  0             0
Hold buffer area            3.14%         2.44%
SLVT cells                  9.9%          8.2%
Register clock spread SS    28.3 ps       29.3 ps
Cells                       37,384        37,664
==========================  ============  ============

The detailed route took 344 s against 60 s in run 010, in more rounds of
repair on extracted wires.

Sign-off's timing, electrical and clock checks on this layout passed but for
the pending rows (setup +48.4 ps at SS, hold +2.0 ps at FF). Two builds of the
top once ran in the same build folder at the same time, and the route of one
came out with 67 shorts. A build of the top must therefore have the folder to
itself. A clean rebuild gave the figures above again.

4 Not checked
=============

DRC, LVS, IR drop and power were not run on either level.
