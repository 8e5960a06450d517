.. ===========================================================================
.. 019_clean_signoff.rst  Whole sign-off from a clean checkout
.. ===========================================================================

=====================================
Run 019: Clean sign-off
=====================================

1 Result
========

``make signoff`` ran on a clean checkout of commit a3afc99, with the limits'
lock in reach and 8 threads. It rebuilt both levels from the RTL to GDS, ran
the whole sign-off of the slice and then of the top, and ran the own checks
on the routed databases. The verdict lines were these:

::

  SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  OPEN  drc          3 of 5 items passed
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  13 passed, 0 failed

2 Figures
=========

The following table gives the figures of the run.

================================  ==================  ==================
Figure                            Slice               Top
================================  ==================  ==================
Setup slack, SS                   +35.8 ps            +57.9 ps
Hold slack                        +4.5 ps             +4.2 ps
Static IR drop, worst rail        0.95%               1.73%
DRC markers beyond stock          0                   1,277 (tool rows)
Mutants caught, all / control     29 of 30, 19 of 20  30 of 30, 20 of 20
Line / branch coverage            99.3% / 99.3%       99.5% / 99.3%
Synthesized cells                 22,248              18,769
Cell area                         4,875.5 um2         5,568.6 um2
Power, workload                   69.1 mW             308.4 mW
================================  ==================  ==================

The own checks gave the following figures for the flat unit and the layout
targets.

================================  ==================================
Figure                            Value
================================  ==================================
Flat setup, SS / FF               +29.4 ps / +199.2 ps
Flat hold, SS / FF                +10.3 ps / +5.0 ps
core_clk spread, SS / FF          59.6 ps / 47.1 ps
reg_clk spread, SS / FF           2.8 ps / 3.1 ps
Scan flops on chains, top         39,362 of 39,362
Hold buffers, slice / top         4.47% / 5.81% of cell area
SLVT share, slice / top           8.9% / 10.1% of cells
Nested memory pin markers         10 of 10 (M4.S.2), 1,267 of 1,267 (M4.W.3)
================================  ==================================

The slice's two surviving mutants are the equivalent ones of run 017.

3 Open
======

DRC of the top is open under its two tool rows. The own checks placed every
marker of both rules on a nested memory's pins.
