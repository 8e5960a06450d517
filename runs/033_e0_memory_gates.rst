.. ===========================================================================
.. 033_e0_memory_gates.rst  E0 memory clock gates: ECO attempts to sign-off
.. ===========================================================================

========================================================
Run 033: E0 memory clock gates by ECO, to first sign-off
========================================================

1 Question
==========

D0 left 47.68 mW of each slice's 68.74 mW in the free-running clock pins of
its memories, which no layout lever reaches (run 030). E0 gates every
memory clock pin with its access, as an RTL patch in ``eco/`` and a
scripted ECO on the D0 slice's and the C0 top's routed databases
(Implementation Plan, Section 15). This run records the ECO attempts, the
first E0 sign-offs and the checks that go with them. It ran in the release
1.3 build folder, with A0 to D0 as run 032 left them. Release 1.4, with E0
in a clean-checkout ``make signoff``, was not run here.

Plan Section 15, its review (design review, Section 6, findings P1 to P6)
and the goals landed in commit f195f30, before the first ECO run. The
figures below are from sign-off unless a line says otherwise.

2 Patch, proofs and bench
=========================

The patch puts ``tfu_memory_clock_gate`` (ICGx8DC, low Vt) in front of
every memory clock pin, 16 in a slice and 3 at the top. ``make e0_rtl``
applies it without fuzz to a copy of ``rtl/``, and ``make e0_check_patch``
saw it refuse a copy with one changed context line (``Hunk #2 FAILED``).

``make check_memory_gates`` proved each of the five wrappers against its
frozen copy with its memory model, from equal memory contents and free
inputs, over 15 clock cycles (SymbiYosys, z3, 6 min 41 s): PASS on all
five, and every cover of a read of a word being written was reached. The
reject copy, whose queue write clock takes the read enable, failed at step
1 (``stored_word_equal``). ``make check_tag_write_clock`` proved by
induction over the whole patched tag stage that every tag write falls on
an enabled write clock edge of its array (PASS in 2.5 s), and a copy whose
parity-1 write clock takes the other parity failed.

The locked bench passed every run on the patched RTL (``--only
lock,design,bench`` of both E0 configurations), with the same FIGURE lines
as release 1.3 (workload 1,000 hits per 1,000 cycles). Both E0 sign-offs
ran the bench on the patched RTL and on their netlists, and mutants and
coverage on the patched RTL, and passed.

3 Enabled cycles
================

``make e0_activity`` counted each gate's enabled cycles in the patched
RTL's workload run, over the 5,381 core cycles from the release of the
core reset to the end, in all four slices. Each gate's enable count equals
its gated clock's edge count. Per slice, in the following table:

==================================  =======  =========
Pins                                Cycles   Share
==================================  =======  =========
Banks 0 to 3, ``clk`` (each)        1,192    22.15%
Banks 4 to 7, ``clk`` (each)        1,144    21.26%
Tag arrays, ``rclk`` (each)         1,128    20.96%
Tag arrays, ``wclk`` (lookup)       1,128    20.96%
Tag arrays, own write enable        16, 4    0.30, 0.07%
Queue arrays, read and write        2,256    41.93%
Descriptor memory (top)             4,513    83.87%
Staging memories (top, each)        160      2.97%
==================================  =======  =========

The shares agree with the enables' time at one in sign-off's activity
(plan Section 15.2) within 0.1 point, since sign-off counts the whole run.

4 ECO attempts
==============

The edit (``flow/eco/e0_gates.tcl``) replaces each memory's leaf clock
buffer by its gates, fed from the leaf's input, and then repairs as B0's
edit does. Route, final database and views are B0's stage scripts.

**Attempt 1.** The tag write enables were one inverter and two NOR2 cells
on the stage-3 registers' outputs, each gate's test enable came from the
nearest clock gate's scan enable net, and each gate's enable was the
memory's own enable net. Sign-off failed ``frozen`` (the except list named
cells, where sign-off names the memories) and ``electrical`` on 41 pins::

  fail slew/func/SS: 41 pins over; worst load_slew8869/A 0.1501 ns (at most 0.11),
       load_slew8859/Y 0.1498 ns (at most 0.11)

The repair had buffered the new enable nets along detours round the
memories and placed the buffers up to 35 um from both ends
(``load_slew8869`` at (44.5, 105.8) between cells at (55.9, 76.9)). The
bank 0 enable (138 ps) carried such a buffer. The scan enable leaf taken
for bank 1's gate, a net of 35 pins, reached 123 ps at its far pins. Setup
was +7.7 ps, hold +2.7 ps and power 34.85 mW.

**Attempt 2.** The enable cells got a buffer beside each register, which
takes the new loads off the tag loop, and they and their nets were kept
from the repair. Each gate's test enable came from the nearest scan enable
pin of any cell. The repair's transition margin went from 5% to 20%.
The edit then added 318 cells and the routed flow extraction left two
pins over, 166 ps at ``wire9166/A`` and ``_30975_/Y``, an inverter and a
buffer of an unrelated net 42 um apart. It did not go to sign-off.

**Attempt 3.** As attempt 2, with B0's 5% margin, and each gate takes its
enable ahead of the hold delay cells on the memory's enable net. Those
weak cells were placed for the memory pin's hold, which the gate does not
need. The edit added 11 repair buffers and the flow extraction showed no
pin over the limit. Sign-off passed the slice, and the top has the two DRC
tool rows alone (Section 5).

5 Sign-off
==========

The following table gives the figures of D0 (run 032) and E0.

=============================  ================  ================  ================  ================
Figure                         D0 slice          E0 slice          C0/D0 top         E0 top
=============================  ================  ================  ================  ================
Verdict                        PASS              PASS, 29 checks   OPEN (DRC rows)   OPEN (DRC rows)
Setup slack, SS                +16.6 ps          +16.7 ps          +13.9 ps          +16.2 ps
Hold slack, FF                 +2.7 ps           +2.7 ps           +4.6 ps           +4.6 ps
Worst transition (data)        under 110 ps      103.7 ps          108.0 ps          108.0 ps
Clock transition               under 60 ps       34.4 ps           under 60 ps       37.8 ps
IR drop, worst rail            0.95%             0.46%             1.97%             1.00%
Power                          68.739 mW         34.838 mW         306.41 mW         164.74 mW
Power goal                     68.77 mW          35.10 mW          306.58 mW         165.83 mW
Cells added, removed, moved    new layout        32, 12, 7         none              3, 3, 0
Cell area                      4,897.3 um2       4,907.1 um2       5,415.1 um2       5,416.6 um2
=============================  ================  ================  ================  ================

The top's run fails only ``drc`` on M4.W.3 (906 markers) and M4.S.2 (6),
C0's counts, at the slices' nested memory pins. Its first run had no
pending rows for ``tfu_top-e0``; the rows were added as tool rows, as for
every other top, and a second run in a folder of its own
(``build/e0/top_signoff_2``) gave the verdict. Both levels were recorded
in ``runs/signoff.csv`` with ``--record``.

The equivalence checker proved both E0 levels equal to the patched RTL's
synthesis (both targets of ``tools/e0.mk``, verdict EQUIVALENT,
exit 0), as sign-off's own ``equiv`` did.

6 Power
=======

Sign-off's figures of the slice, D0 against E0, are given in the following
table, in mW.

==================================  ========  ========
Figure                              D0        E0
==================================  ========  ========
Total                               68.739    34.838
Internal                            52.750    18.991
Switching                           4.023     3.882
Leakage                             1.566     1.566
Clock                               2.743     2.605
Sequential                          4.743     4.730
Combinational                       3.174     3.184
Memories, with their fixed share    58.079    24.319
==================================  ========  ========

The top's own share, the unit less four slices, falls from 31.449 to
25.393 mW (164.745 - 4 x 34.838). Its memories' instance power falls from
9.00 to 2.97 mW, and the rest is unchanged within 0.1 mW. The unit falls
from 306.41 to 164.74 mW, 46% less.

``flow/records/memory_power.py`` set each gated memory's internal power in
sign-off's per-instance table against 1.345 pJ times the enabled edges of
its gates in sign-off's activity (plan Section 15.7). Lines of the slice's
table, then of the top's::

  memory                                       pins  enabled expected_mw internal_mw    diff
  u_queue.u_line_array.u_macro                    2 0.4183/0.4183       2.401       2.411   +0.4%
  u_tag.g_tags[0].u_tags.u_macro                  2 0.2091/0.2091       1.201       1.205   +0.4%
  u_texel.g_bank[0].u_bank.u_macro                1   0.2210       0.634       0.640   +0.8%
  largest difference 0.9%

  u_intake.u_descriptor_ram.u_macro               1   0.8374       2.404       2.402   -0.1%
  largest difference 0.5%

No memory differs by more than 5%. These figures rest on the memories'
typical-only Liberty and are estimates (design review, P1).

7 Own checks and clock arrival
==============================

``make own_checks_e0`` passed the 13 shared checks on the E0 unit and the
six of E0 (memory clock arrival and its reject, the wrapper proofs and
their reject, the tag write clock proof and its reject). Flat timing gave
setup +10.0 ps and hold +3.2 ps, core clock skew 64.3 ps, and the slice's
mean register arrival moved 0.06 ps at SS and 0.03 ps at FF. The memory
clock pins moved between 6.3 ps earlier (the upper staging memory at SS)
and 4.8 ps later (tag array 1's write clock at SS), each inside its
window. The closest to its window at FF::

  u_tag.g_tags[1].u_tags.u_macro/wclk      FF        99.23       99.93     +0.70     -124.44..+11.16  PASS
  u_fill.u_staging_high.u_macro/clk        FF       189.36      184.92     -4.44      -119.40..+4.85  PASS

8 Not done or open
==================

CI (``.ci/run``) on a clean clone of commit 5ab3213 with an empty HOME
passed 11 steps of 11, the bench on the patched RTL among them, and
``signoff lock`` gave LOCK PASS.

* Release 1.4 (a clean-checkout ``make signoff`` with A0 to E0, the
  nine ``--release`` runs, the hand-off of five revisions and its
  read-back) was not run. ``make signoff`` and ``make handoff`` include E0
  from this run on, untested end to end.
* The E0 top stays SIGNOFF OPEN on the two DRC tool rows of every top.
* The flow's extraction read the tag write enable of attempt 3 at +8.9 ps
  where sign-off read +16.7 ps; the edit's estimate of the enable stubs was
  pessimistic before routing (116.7 ps) and clean after.
* The legalizer counted 86 cells moved in attempt 3 and sign-off 7; the
  goal of 594 holds on either count.
