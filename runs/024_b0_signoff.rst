.. ===========================================================================
.. 024_b0_signoff.rst  B0 ECO on sign-off's parasitics, and B0 sign-off
.. ===========================================================================

=========================================
Run 024: B0 ECO and sign-off of B0
=========================================

1 What changed against run 023
==============================

- The ECO judges its edits on sign-off's own extraction of the frozen base:
  ``make b0`` first runs the parasitics group of each level's base sign-off
  configuration into ``build/b0/LEVEL/base_signoff`` and reads its SS and FF
  SPEF. With the flow's extraction, the top's first ECO (run 023) left
  9 hold ends at -0.8 ps in sign-off (``hit_data`` inputs, run of the B0
  configuration's timing group); with sign-off's extraction the repair saw
  them, and sign-off's slack check passes.
- The wide-wire reroute of run 023 is gone. The router writes every segment
  of a net with a wider rule on M6 or M7 as taper, because the cuts under a
  wide wire would have to be as wide or the layer's width table lacks the
  width (``tools/logs/wide_wire_taper.txt``), so the rule changed only the
  route, not the wire. Two trials in a
  folder of their own gave twice the spacing on the port nets over a slice
  whose sign-off transition exceeded 90% and 96% of the limit (238 and 94
  nets), with a length bound of 10% over the bounding box: the global router
  dropped the rule for congestion, and the rerouted nets detoured (up to
  189 um) to 200 ps and 183 ps in the flow's own figures, with 122 and 39
  pins over the limit. No port net is routed again now.
- The ECO's settings are stamped, so that a change of margin or budget
  reruns it; own checks, flat timing and the equivalence checker take the
  B0 databases (``make own_checks_b0``, and the B0 equivalence targets of
  the tools' make include).

2 The ECO
=========

=======================  ==========================  ==========================
Figure                   ``tfu_slice``               ``tfu_top``
=======================  ==========================  ==========================
Cells added              165 (71 hold, 94 buffers    7 transition buffers
                         behind delay cells)
Cells resized            0                           6 (the ECO's count), 19
                                                     with 13 same-width swaps
                                                     (sign-off's count)
Cells moved              0 (ECO and sign-off)        1 resized cell shifted by
                                                     the legalizer, 0
                                                     neighbours; sign-off
                                                     counts 2 (not examined)
Move budget (2%)         586                         786
Hold buffers, cell area  4.54%                       5.82%
SLVT share of cells      8.8%                        10.1%
Placed cells             29,504                      39,315
=======================  ==========================  ==========================

The hold-buffer and SLVT shares are the own check ``targets`` on the B0
databases. Each ECO stage took under 20 s at 8 threads; the two sign-off
extractions of the base about 2 minutes each.

3 Timing before and after
=========================

Sign-off's parasitics, ``make timing_a0_base timing_a0_b0 timing_b0_b0
TIMING_PARASITICS=signoff``, functional mode, in ps. The transition is the
pin nearest its limit, with that limit and the number of pins over it.
Shift mode has the same hold and transition figures and more setup slack.

=====  ======  ===============  ================  ================  ================
Part   Corner  Figure           A0, base limits   A0, B0 limits     B0, B0 limits
=====  ======  ===============  ================  ================  ================
slice  SS      worst hold       10.4              5.4               6.0
slice  SS      transition       53.7 / 60         126.3 / 110, 93   53.7 / 60, 0
slice  SS      setup WNS        35.7              35.7              35.7
slice  FF      worst hold       4.5               -0.5              1.5
slice  FF      transition       50.6 / 60         50.6 / 60         50.6 / 60
slice  FF      setup WNS        412.7             412.7             412.7
top    SS      worst hold       14.4              9.4               9.4
top    SS      transition       54.8 / 60         130.1 / 110, 39   130.1 / 110, 35
top    SS      setup WNS        57.6              57.6              58.3
top    FF      worst hold       4.8               -0.2              1.0
top    FF      transition       47.3 / 60         110.6 / 110, 1    110.6 / 110, 1
top    FF      setup WNS        205.2             205.2             205.8
flat   SS      worst hold       10.4              5.4               6.0
flat   SS      transition       54.8 / 60         130.1 / 110, 411  130.1 / 110, 35
flat   SS      setup WNS        35.7              35.7              35.7
flat   FF      worst hold       4.5               -0.5              1.5
flat   FF      transition       50.6 / 60         110.6 / 110, 1    110.6 / 110, 1
flat   FF      setup WNS        198.4             198.4             198.7
=====  ======  ===============  ================  ================  ================

Flat hold in B0 equals the slice's own (+1.5 ps at FF), so the slice's
1.5 ps margin held. The own check ``flat`` on the B0 netlists with the
flow's extraction read setup +29.4 ps and hold +1.6 ps (SS and FF, both
modes).

4 Sign-off of B0
================

``signoff run signoff/tfu_slice_b0.toml -j 4 --record`` and
``signoff run signoff/tfu_top_b0.toml -j 6 --record`` on commit 5715890
with ``tools/`` of 2526c0d:

::

  SIGNOFF PASS tfu_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.035838 hold_slack_ns=0.001545 cells_added=165 cells_moved=0

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 35 pins over; worst input496/A 0.1298 ns (at most 0.11), input1307/A 0.1272 ns (at most 0.11)
        fail slew/func/TT: 2 pins over; worst bvh_out_data[554] 0.1131 ns (at most 0.11), bvh_out_data[80] 0.1103 ns (at most 0.11)
        fail slew/func/FF: 1 pins over; worst bvh_out_data[554] 0.1106 ns (at most 0.11)
  FAIL  drc          3 of 5 items passed
        fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' ...
        fail rule/M4.W.3: 1267 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  SIGNOFF FAIL tfu_top-b0 (not signed off): 28 passed; failed: drc, electrical
  setup_slack_ns=0.058564 hold_slack_ns=0.001065 cells_added=7 cells_resized=19 cells_moved=2

Those runs wrote the B0 rows of ``runs/signoff.csv``; the pending rows of
``tfu_top-b0`` were added after them, so their verdict was FAIL, not OPEN.
Frozen (logic, ports, pins, pin order, outline, clock tree), goals
(cells_moved within 586 and 786, die areas), IR (slice 0.95%, top 1.73%),
equivalence and every timing slack pass at both levels.

The 35 transition misses at SS are port nets that cross a slice on M6 for
107 to 124 um with no row for a buffer between the edge pin and the spine:
31 input ports driven by the constraints' BUFx4 driving cell, and 4 outputs
driven by BUFx16f (3) or BUFx12f (1, 110.8 ps, which the ECO did not
upsize). Of the worst net's 23.0 fF, sign-off reads 20.2 fF as coupling to
the parallel port wires, which the flow's extraction reads about 25 to 30 ps
faster. These misses and the two DRC tool rows stand in ``signoff/pending``.

5 Own checks and equivalence on B0
==================================

``make own_checks_b0``: 13 passed, 0 failed (scan flush of all 9 chains,
39,362 of 39,362 flops; four-state reset; flat timing; skew 59.7 ps core_clk,
3.1 ps reg_clk; targets of both levels; every one of the 1,277 DRC markers
on a nested memory's M4 pins; and the reject cases). The equivalence
checker, on the B0 slice netlist and on the B0 top netlist (slices as black
boxes at their pins): EQUIVALENT, exit 0, each against the frozen RTL with
``scan_en`` held at 0.
