.. ===========================================================================
.. 018_flat_port_margins.rst  Layout margins for flat port timing
.. ===========================================================================

=====================================
Run 018: Flat port margins
=====================================

1 Cause
=======

Flat timing of the unit missed on two output paths in runs 016 and 017,
while the top's own timing passed them with room:

::

  output_setup/func/SS  +60.6 ps  top alone     -12.8 ps  flat   u_fill.in_data_q[42] to scan_out[5]
  output_hold/func/FF   +39.6 ps  top alone      -4.4 ps  flat   u_return out_data_q[66] to ret_data[66]

A port budget counts from the register nearest the mean clock arrival. With
the slices in place that register lies in a slice, and the slice's clock
branch leaves the top's register tree at the clock port. The budget's
reference then takes the early corner of the 5% derate over about 440 ps of
latency against a launch at the late corner, with no common path to give it
back. The top alone picks one of its own registers, which shares most of the
tree with the launching register. The loss was 73 ps of setup and 44 ps of
hold.

2 Fix
=====

The layout flow of the top reads a second constraints file after the top's
own, which sets the core_clk output delays 80 ps above their budgets and
50 ps below zero. Sign-off and flat timing still read only the top's
constraints.

The first build with these margins missed hold at sign-off by 1.2 ps on 21
input paths (``hit_data[143]`` to the intake register), where the routed
repair had kept its 3 ps and sign-off's extraction read about 4 ps less. The
top's routed repair now keeps 8 ps of hold, and the flow's stamps include
each level's settings, so that a changed margin rebuilds the stages.

3 Result
========

The following table compares the flat unit and the top's sign-off before and
after the margins.

============================  ==============  ==============
Figure                        Run 017         Run 018
============================  ==============  ==============
Flat setup, SS                -12.8 ps        +29.4 ps
Flat hold, FF                 -4.4 ps         +5.0 ps
Flat core_clk spread, SS      61.4 ps         59.6 ps
Top setup slack, sign-off     +39.5 ps        +57.9 ps
Top hold slack, sign-off      +2.0 ps         +4.2 ps
Top cells                     38,248          39,308
Top cell area                 5,441 um2       5,569 um2
Top hold buffers, of area     4.94%           5.81%
============================  ==============  ==============

The flat worst setup path is now inside the slices, as in the slice's own
sign-off. The top's main figures moved by more than the record's 2%, so they
were written again to ``runs/signoff.csv`` by the sign-off command's record
option, from the clean checkout's build (Section 4).

4 Clean sign-off
================

``make signoff`` on a clean checkout of commit 50c0b24 gave SIGNOFF PASS for
the slice (28 checks) and 13 of 13 own checks. The top failed only its record
check, on the cell area (5,568.6 against the recorded 5,421.4 um2), with DRC
open under its two tool rows (1,267 and 10 markers, every one on a nested
memory's pins). Its other figures were IR drop 1.73% on VDD and 1.61% on VSS,
mutants 30 of 30 and 20 of 20, and line and branch coverage 99.5% and 99.3%.
The record was renewed from that build, and the clean run is repeated in run
019.
