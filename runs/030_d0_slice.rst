.. ===========================================================================
.. 030_d0_slice.rst  D0 slice: power breakdown, levers and first sign-off
.. ===========================================================================

=========================================================
Run 030: D0 slice for power, breakdown to first sign-off
=========================================================

1 Question
==========

Release 1.2 (run 029) records 69.11 mW for the B0 slice and 307.88 mW for
the C0 unit. D0 lays the slice out again from the frozen RTL to recover
power, under the B0 limits and with B0's abstract, and places it in the C0
top (Implementation Plan, Section 14). This run records the breakdown that
chose the levers, the calibration of the flow's estimate, the trials judged
on the global route, and the D0 layouts that went to sign-off.

Every build ran at eight threads in one build folder (``make d0``), with
the scripts as committed at the end of the run except where a trial below
says otherwise. The flow's figures come from ``make power_estimate`` and
include the memories' fixed 10.40 mW.

2 Breakdown
===========

``flow/records/power_breakdown.py`` read the B0 slice's sign-off power table
(``power/instances.tsv`` of ``tfu_slice-b0``, release 1.2 build), its
layout netlist and its report. Its lines for the sign-off figures were::

  power_mw                    69.106
  clock_power_mw               2.758
  sequential_power_mw          4.978
  combinational_power_mw       3.289
  macro_power_mw              58.081
  memories, fixed share       10.400
  instance table total        58.706

and by kind::

  memories                         12    45.969     0.166    1.547   47.681  69.0%
  clock tree                      587     1.103     1.597    0.002    2.702   3.9%
  flops                          7943     4.637     0.318    0.022    4.978   7.2%
  hold buffers before SI         2124     0.027     0.020    0.000    0.047   0.1%
  hold buffers before D          1069     0.025     0.015    0.000    0.040   0.1%
  slew and timing buffers        3823     0.340     0.753    0.009    1.102   1.6%
  synthesized logic             13735     0.885     1.193    0.015    2.094   3.0%

The memories' 47.68 mW is the internal energy of 16 free-running clock
pins (1.345 pJ an edge, 2.87 mW a pin, flat in transition), so the slice's
own logic and clock draw 11.0 mW, not 58.7. By threshold voltage the logic
splits 8.20 mW low (flops and clock tree), 1.67 mW regular and 1.16 mW
super-low. The per-unit table puts 24.7 mW in the texel unit, 12.5 in the
tag unit and 12.0 in the queue, almost all of it memory clocks.

3 Calibration
=============

The flow's estimate was run on A0's tree and global-route databases, on
A0's final database and on B0's final database. The results are given in
the following table.

==========================  =========  ===========  ==============  ========
Database                    Parasitic  Flow, mW     Sign-off, mW    Offset
==========================  =========  ===========  ==============  ========
A0 ``4_1_cts``              placement  69.2         69.09           +0.1
A0 ``5_1_grt``              global     69.4         69.09           +0.3
A0 ``6_final``              extracted  69.1         69.09           +0.0
B0 ``8_3_final``            extracted  69.2         69.11           +0.1
==========================  =========  ===========  ==============  ========

4 Trials on the global route
============================

The trials are given in the following table with the flow's estimate on the
global route (A0: 69.4 mW, logic 3.39 mW, flops 4.98 mW, 29,339 cells).

=====  =====================================================  ======  =====  =====  ======
Trial  Change                                                 Cells   Flops  Logic  Total
=====  =====================================================  ======  =====  =====  ======
G1     regular-Vt scan flops, placement to 110 ps, power      31,860  4.66   4.36   70.0
       recovery before global routing
G2     as G1, placement to the base 150 ps, recovery on a     32,404  4.64   4.24   69.9
       first global route
G3     low-Vt flops; on a first global route, flops with      32,924  4.65   3.89   69.5
       30 ps on both sides swapped, then recovery
G4     as G3, swapped flops under 15 ps taken back            n/a     n/a    n/a    n/a
=====  =====================================================  ======  =====  =====  ======

G1 placed 2,739 cells more than A0 at 110 ps. In G2 the tree stage's setup
repair answered the regular-Vt flops with 3,514 buffers in one pass on 32
endpoints (``4_1_cts.log``, pass ``2b?``), and the logic's power rose by
0.85 mW against A0's. In G3 and G4 ``repair_timing -recover_power`` resized
nothing, with the worst slack at its margin, and the stage's own repair then
added 1,379 and 1,323 buffers. The swap itself cut the flops by 0.33 mW in
G3, which is the lever's estimate and sets the goal (Section 5).

5 Goal
======

The slice's goal is 69.10 - 0.33 = 68.77 mW and the top's 31.5 + 4 x 68.77
= 306.58 mW. They were written into ``tfu_slice-d0`` and ``tfu_top-d0``
after the global-route trials and after layouts L1 and L2 below had been
built, with the flow's estimate of L1 (68.9 mW) known, and before any
sign-off of D0. The logic lever was not counted.

6 Layouts
=========

From L1 on, the flow up to global routing is A0's under the base
constraints, and its global-route DEF is A0's byte for byte (MD5
7cfa1fc027fc). The detailed route's repair works to the B0 constraints and
the swap runs on the routed database (``tools/hooks/d0/routed_repair.tcl``).

======  ==================================================  ========  ===========  ========
Layout  Change                                              Flow, mW  Flow faults  Sign-off
======  ==================================================  ========  ===========  ========
L1      flops swapped after the routed repair               68.9      20           S1
L2      L1 and logic swapped at 40 ps                       68.8      133          not run
L3      L1 and logic at 20 ps, any swapped driver of a net  68.8      0            S2
        over 110 ps taken back, scan enable checked in
        shift terms
======  ==================================================  ========  ===========  ========

L2's first builds stopped on a dont-touch cell of the memory clock branch,
then swapped clock-tree buffers whose nets were not marked as clocks in the
timer, which left -44.6 ps of hold at a scan input. The logic swap since
skips dont-touch cells and any cell on a net of clock type. L2's 133
transition faults lay on hold-buffer and scan-enable nets behind swapped
drivers.

Sign-off S1 (L1) failed ``slew`` on 15 pins, each on a net driven by a
swapped flop (worst ``_29814_/A2`` 116.9 ps, ``capture_q[18]/SI`` 116.7
ps), and the power goal by 0.056 mW::

  fail slew/func/SS: 15 pins over; worst _29814_/A2 0.1169 ns (at most 0.11)
  fail power_mw: 68.826 (at most 68.77)

L3 takes such drivers back (102 cells) and adds the logic lever. In L3,
7,877 flops were swapped and 5 taken back for timing, and 2,404 logic cells
swapped and 3 taken back; the flow read 11.4 ps of setup and 3.2 ps of hold
after the swap. Sign-off S2 (L3) passed every check but ``record``::

  SIGNOFF FAIL tfu_slice-d0 (not signed off): 28 passed; failed: record

7 Result
========

The D0 slice's sign-off figures (S2) beside B0's (run 029) are given in the
following table.

=====================================  ==========  ==========
Figure                                 B0          D0
=====================================  ==========  ==========
Power (mW)                             69.106      68.739
Internal (mW)                          53.029      52.750
Switching (mW)                         4.082       4.023
Leakage (mW)                           1.596       1.566
Clock (mW)                             2.758       2.743
Sequential (mW)                        4.978       4.743
Combinational (mW)                     3.289       3.174
Memories with fixed share (mW)         58.081      58.079
Setup slack, SS (ps)                   +35.8       +16.6
Hold slack, FF (ps)                    +1.5        +2.7
Mean register clock arrival, SS (ps)   239.8       240.2
Mean register clock arrival, FF (ps)   139.8       139.9
IR drop (%)                            0.95        0.95
Cell area (um2)                        4,886.5     4,897.3
Placed cells                           29,504      29,712
=====================================  ==========  ==========

D0 saves 0.37 mW a slice (0.5%), 1.5 mW over the unit, and meets its
68.77 mW goal by 0.03 mW. The clock arrival moved 0.4 ps at SS and 0.1 ps at
FF, inside the tolerance of Section 14.4 of the plan. Low-Vt logic fell
from 8.20 to 3.53 mW and regular-Vt rose from 1.67 to 6.49 mW; super-low-Vt
fell from 1.16 to 0.64 mW.

The D0 abstract equals B0's line for line after the writer's header, so the
top is C0's database unchanged (DEF MD5 00592a46be75).

8 D0 top, own checks and hand-off
=================================

A ``--record`` run of ``tfu_slice-d0`` on L3 gave SIGNOFF PASS with 28
checks and wrote its figures to ``runs/signoff.csv``. The D0 top then
signed off as follows (``--record`` run, figures written)::

  SIGNOFF OPEN tfu_top-d0 (not signed off): 28 passed; open: drc
  fail rule/M4.W.3: 906 of 'M4 vertical width may not be ...'
  fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'

The markers are those of C0's windows and stand as tool rows. The top's
power is 306.41 mW against its 306.58 mW goal, its IR drop 1.97% and its
slack +13.9 ps of setup and +4.6 ps of hold, as C0's. ``make own_checks_d0``
passed 13 of 13 checks. Its flat timing of the D0 slices in the C0 top is
given in the following table beside C0's (run 029).

==========================  ==========  ==========
Figure                      C0          D0
==========================  ==========  ==========
Flat setup, SS (ps)         +8.8        +11.4
Flat hold, FF (ps)          +1.6        +3.2
Flat skew, core_clk (ps)    65.0        64.3
Slice hold buffers (area)   4.54%       4.89%
Slice SLVT cells            8.8%        4.7%
==========================  ==========  ==========

The equivalence checker proved the D0 slice's final layout equal to the
frozen RTL (EQUIVALENT, with the D0 slice target of the equivalence make
include in ``tools/``). The D0 top's DEF is C0's (MD5 00592a46be75), which
run 029 proved.

``make build/handoff/d0/tfu_slice/manifest.tsv
build/handoff/d0/tfu_top/manifest.tsv HANDOFF_RUN=030_d0_slice`` wrote both
D0 folders with no hand step. The top's folder was read back in six fresh
``sta`` sessions (mode by corner), as in run 031. The results (ps) are given
in the following table.

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ===============  ================  ==============  ===============
func   SS      +13.9            +12.0             +25.3           +26.3
func   TT      +130.4           +131.7            +15.0           +16.6
func   FF      +183.7           +188.0            +4.6            +7.1
shift  SS      +659.3           +654.0            +25.3           +26.3
shift  TT      +753.8           +750.8            +15.0           +16.6
shift  FF      +805.7           +803.6            +4.6            +7.1
=====  ======  ===============  ================  ==============  ===============

They equal C0's read-back of run 031, with the same gap from the folder's
SPEF.

``--release`` was run on both D0 configurations in this build, each in a
folder of its own under ``build/signoff_release/``::

  SIGNOFF PASS tfu_slice-d0: 29 passed
  SIGNOFF FAIL tfu_top-d0 (not signed off): 29 passed; failed: drc

The top fails only on its two pending DRC rows, which ``--release`` does
not accept, as the other tops in run 029.

9 Not run or open
=================

* The flat timing and skew own checks of D0 ran on the final layout only.
  D0's tree stage is A0's byte for byte, so A0's flat checks stand for it.
* The memory clock gates of the plan's Section 14.6 are estimates from the
  typical-only memory Liberty and were not built.
* No D0 row was in ``runs/signoff.csv`` before this run, so S2 failed
  ``record`` until a ``--record`` run wrote it.
* The D0 configurations have not been through a clean-checkout
  ``make signoff``, and ``--release`` ran on this build only; no release
  holds D0 yet.
* Building D0 in the release 1.2 tree rebuilt the B0 ECO and the C0 top,
  since the ECO legalizer's source text had changed. Their DEFs came out
  with run 029's MD5s (B0 slice dd509d6a4489, B0 top 4c344c2edb1e, C0 top
  00592a46be75).
