.. ===========================================================================
.. 034_release_1_4.rst  Release 1.4 from a clean checkout, with E0
.. ===========================================================================

=====================================
Run 034: Release 1.4 (E0 in)
=====================================

1 Method
========

A clean checkout of commit a04e066, with ``build/`` empty and an empty
``HOME``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` (started 02:30
UTC, ended 05:21 UTC). It built A0 to D0 and ran their sign-off and own
checks as in run 032. It then stopped at ``make e0``: in an empty build,
the two E0 synthesis stamps hashed the patched copy of the RTL
(``build/e0/rtl``) before any rule had made it (``md5sum: ... No such file
or directory``), so the E0 synthesis did not run, and both E0 sign-off
runs and the E0 own checks failed on missing files. ``make signoff``
exited 2. In run 033 the copy had been made before by ``make e0_rtl``, so
the fault did not show there.

Commit 27d700f makes the patched copy a prerequisite of both stamps, and
changes nothing else. A trial in an empty build at a04e066 reproduced the
fault, and at 27d700f made the copy first and wrote the stamp.

The release build was then moved to 27d700f. ``make -n slice top b0 c0
d0`` listed nothing to build. Every E0 output was removed (``build/e0``,
both E0 synthesis folders, both E0 sign-off folders and the E0 own checks),
and the E0 part of ``make signoff``'s recipe ran as the recipe has it, with
the same settings: ``make e0``, the sign-off command on ``tfu_slice-e0``
and ``tfu_top-e0``, and ``make own_checks_e0`` (05:37 to 06:28 UTC).

So A0 to D0 come from the clean-checkout ``make signoff`` of a04e066, and
E0 from the same build, rebuilt from an empty E0 state at 27d700f, whose
only change after a04e066 is that prerequisite. A single clean-checkout
``make signoff`` of 27d700f, A0 to E0 in one run, was not run (Section 11).

Beside it, in folders of their own (``--out build/signoff_release/NAME``,
``-j 4``), the sign-off command ran once more on each of the nine
configurations with ``--release``. Each started once the ordinary run of
its configuration had ended, except ``tfu_top-e0``'s, which started once
the E0 slice's ordinary and release runs had ended, while the top's
ordinary run was still going. The first ``--release`` runs of the E0
configurations, which had started after the failed ordinary runs, were
thrown away with the rest of the E0 outputs. The sign-off command compared
the project's locked limits with the lock in every run.

The hand-off and its read-back ran in the same build at 27d700f, after the
E0 part had ended: ``make handoff handoff_readback THREADS=8
HANDOFF_RUN=034_release_1_4 -j 2``. Before it, ``make -n slice top b0 c0
d0`` listed nothing to build. The equivalence checker's C0 top, D0 slice
and both E0 targets (in the tools' make includes) ran beside it.

2 Databases
===========

The final DEFs and GDS files of the release build are given in the
following table (MD5, first twelve digits).

=================  ==============  ============  ============
Database           File            DEF           GDS
=================  ==============  ============  ============
A0 slice           6_final         40d99817fdc9  334445dfc684
A0 top             6_final         cfa7068f58e4  9d0d32b19ed8
B0 slice           8_3_final       dd509d6a4489  1aacb770dd88
B0 top             8_3_final       4c344c2edb1e  bcb73752b7d0
C0 top             6_final         00592a46be75  6711801f4313
D0 slice           6_final         0e9dd5a703fd  cb9a53a0ff34
D0 top             6_final         00592a46be75  e83df2ed8188
E0 slice           8_3_final       ef051f741168  ab5c6087aa2d
E0 top             8_3_final       e64d56d8866b  06a57c511000
=================  ==============  ============  ============

The seven DEFs and GDS files of A0 to D0 equal those of run 032 byte for
byte, and the four of E0 equal those of run 033.

3 Verdicts
==========

The verdicts of ``make signoff`` at a04e066 (A0 to D0) and of the E0 part
at 27d700f::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (A0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-b0 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
  own checks (B0): 13 passed, 0 failed
  SIGNOFF OPEN tfu_top-c0 (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (C0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-d0 (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (D0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-e0 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
  own checks (E0): 13 passed, 0 failed; E0 steps: 6 passed, 0 failed

The A0 to D0 verdicts are those of run 032, and E0's those of run 033
(its top's in ``build/e0/top_signoff_2``). Figures of the nine runs (ns, mW, um2):

==============  ===========  ==========  ==========  ===========  ===========
Configuration   setup slack  hold slack  power       cell area    wire (um)
==============  ===========  ==========  ==========  ===========  ===========
tfu_slice       0.035839     0.004490    69.09       4,875.5      192,068
tfu_top         0.057893     0.004178    308.42      5,568.6      775,978
tfu_slice-b0    0.035838     0.001545    69.11       4,886.5      192,254
tfu_top-b0      0.051670     0.002537    308.49      5,572.0      786,176
tfu_top-c0      0.013944     0.004583    307.88      5,415.1      760,998
tfu_slice-d0    0.016637     0.002676    68.74       4,897.3      192,519
tfu_top-d0      0.013944     0.004583    306.41      5,415.1      760,998
tfu_slice-e0    0.016663     0.002677    34.84       4,907.1      193,174
tfu_top-e0      0.016171     0.004582    164.74      5,416.6      761,046
==============  ===========  ==========  ==========  ===========  ===========

The figures of A0 to D0 equal those of run 032, and E0's those of
run 033. The E0 slice met its goals: power 34.838 of at most 35.10 mW,
7 cells moved of at most 594 (32 added, 12 removed), IR drop 0.464% of at
most 0.955%, and the locked outline; its ``frozen`` check found no change
outside the listed names.

The E0 top met its goals: power 164.74 of at most 165.83 mW, no cell
moved of at most 780 (3 added, 3 removed), and its outline of 74,452 of
at most 74,460 um2; its ``frozen`` check found no change outside the
listed names. Its figures equal run 033's: setup +16.2 ps, hold +4.6 ps,
IR drop 0.997%. It stands open only on ``drc`` rules M4.W.3 (906
markers) and M4.S.2 (6), the pending tool rows of every top.

4 Release runs
==============

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top-b0 (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL tfu_top-c0 (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tfu_slice-d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top-d0 (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tfu_slice-e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top-e0 (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

Under ``--release`` an open row fails, so each top fails on exactly its
pending DRC rows, and the slices pass. The runs took 15 to 39 minutes
each, from 03:10 to 06:44 UTC, at most two of them at a time (the discarded
first E0 runs overlapped the D0 pair). Each top's report failed only its
two pending DRC rules.

5 The DRC tool rows, tried again
================================

The sign-off command (version 1.6d) drew the same windows as in run 032
and found the same markers: A0 top 1,267 of rule M4.W.3 and 10 of M4.S.2,
B0 top 1,383 and 6, C0 and D0 tops 906 and 6, and the E0 top 906 and 6.
The own check ``nested_boxes`` found every marker of the five tops inside
a nested memory's M4 pins, and failed, as it must, on the markers moved
by 3 um. The rows stay in ``signoff/pending``.

6 Power, D0 against E0
======================

Sign-off's figures of the slice and of the top's own share (the unit less
four slices), on the workload (TT, the locked testbench's activity), in
mW. The top's rows below the total come from sign-off's per-instance table
(``flow/records/power_breakdown.py``), where the memories' fixed share of
the locked limits is 8.50 mW.

==================================  ========  ========  ==========  ==========
Figure                              D0 slice  E0 slice  D0 top      E0 top
                                                        share       share
==================================  ========  ========  ==========  ==========
Total                               68.739    34.838    31.449      25.393
Internal                            52.750    18.991
Switching                           4.023     3.882
Leakage                             1.566     1.566
Clock                               2.743     2.605
Sequential                          4.743     4.730
Combinational                       3.174     3.184
Memories, with their fixed share    58.079    24.319    17.50       11.47
==================================  ========  ========  ==========  ==========

The top's three memories fall from 9.001 to 2.966 mW of instance power
(internal 8.605 to 2.573 mW, leakage 0.387 mW in both), its clock tree
from 2.546 to 2.503 mW (three leaf buffers gave way to the gates), and
its clock gates rise from 0.034 to 0.052 mW; every other kind of cell is
unchanged within 0.001 mW. The figures rest on the memories'
typical-only Liberty and are estimates.

The unit's power on the workload in each revision, from the top's
sign-off run (each slice counted with the power of its own run):

========  ==========  ================  ====================
Revision  Unit (mW)   Slice (mW)        Top's own share (mW)
========  ==========  ================  ====================
A0        308.42      69.093            32.05
B0        308.49      69.106            32.06
C0        307.88      69.106 (B0)       31.45
D0        306.41      68.739            31.45
E0        164.74      34.838            25.39
========  ==========  ================  ====================

E0 takes 141.66 mW (46.2%) from D0's unit: 135.60 mW in the four slices
and 6.06 mW at the top.

7 Own checks
============

The own checks of A0 to D0 gave the figures of run 032: flat timing of the
unit +29.4, +29.4, +8.8 and +11.4 ps setup at SS and +5.0, +1.6, +1.6 and
+3.2 ps hold at FF (func mode), with every reject step failing on its bad
input. ``make own_checks_e0`` at 27d700f passed the 13 shared checks on
the E0 unit and the six of E0 (memory clock arrival and its reject, the
five wrapper proofs and their reject, the tag write clock proof and its
reject), the figures of run 033: flat setup +10.0 ps at SS and hold
+3.2 ps at FF, ``core_clk`` skew 64.3 ps and ``reg_clk`` 3.4 ps, and every
memory clock pin inside its window, from 6.3 ps earlier to 4.8 ps later
than in D0 and C0. The slice's mean register arrival moved 0.06 ps at SS
and 0.03 ps at FF.

8 Hand-off
==========

``make handoff`` wrote the ten folders (``a0`` to ``e0``, each with
``tfu_slice`` and ``tfu_top``) with no hand step. It rebuilt no layout and
wrote only the tops' views (one session a corner) and the constraints by
mode and corner; every other file is a copy. Each manifest names commit
27d700f and run 034_release_1_4, and its check against both sign-off
reports of the revision passed (each slice folder: 6 of its 17 files as
sign-off judged them; each top folder: 2 of 20, its GDS and DEF among
them). The E0 folders hold the E0 slice's views, which share B0's
abstract, and its sign-off extraction.

``make handoff_readback`` loaded every folder in a fresh ``sta`` session
for each level, mode and corner (60 sessions), as in run 032, and
``flow/records/readback_table.py`` set each worst slack against sign-off's
figure of the same level, mode and corner. The 48 rows of A0 to D0 equal
run 032's, and the twelve of E0 are::

  Rev  Level      Mode   Corner    Setup,     Setup,   Diff     Hold,      Hold,   Diff  Over 1 ps
                                 sign-off  read-back         sign-off  read-back
  E0   tfu_slice  func   SS         +16.7      +16.7   +0.0     +18.5      +18.5   +0.0
  E0   tfu_slice  func   TT        +269.3     +269.3   -0.0      +9.9       +9.9   -0.0
  E0   tfu_slice  func   FF        +402.1     +402.1   +0.0      +2.7       +2.7   -0.0
  E0   tfu_slice  shift  SS       +5663.8    +5663.8   +0.0     +18.5      +18.5   +0.0
  E0   tfu_slice  shift  TT       +5759.6    +5759.6   -0.0      +9.9       +9.9   -0.0
  E0   tfu_slice  shift  FF       +5814.0    +5814.0   +0.0      +2.7       +2.7   -0.0
  E0   tfu_top    func   SS         +16.2      +16.2   -0.0     +26.1      +26.1   -0.0
  E0   tfu_top    func   TT        +129.9     +129.9   -0.0     +14.5      +14.5   +0.0
  E0   tfu_top    func   FF        +183.7     +183.7   +0.0      +4.6       +4.6   +0.0
  E0   tfu_top    shift  SS        +659.3     +659.3   -0.0     +26.1      +26.1   -0.0
  E0   tfu_top    shift  TT        +753.8     +753.8   +0.0     +14.5      +14.5   +0.0
  E0   tfu_top    shift  FF        +805.7     +805.7   +0.0      +4.6       +4.6   +0.0
  rows: 60, rows with a difference over 1 ps: 0

The table is a record of this release, not a check (design review, C5).
Only the worst slacks were compared, not the path lists, and no session
read the LEF files.

9 Equivalence
=============

Sign-off's ``equiv`` check passed in all nine ordinary runs. In the same
build, the equivalence checker proved the C0 top and the D0 slice's final
layout equal to the frozen RTL, and both E0 levels equal to the patched
RTL's synthesis: all four EQUIVALENT, exit 0.

10 CI
=====

A clean clone of 27d700f ran ``.ci/run`` with an empty ``HOME``: 11
passed, 0 failed, the bench on the patched RTL among them.
``signoff lock`` gave LOCK PASS on the tree of this record.

11 Open and noticed
===================

- No single clean-checkout ``make signoff`` has yet run A0 to E0 in one
  go: A0 to D0 come from that of a04e066, and E0 from the same build at
  27d700f, rebuilt from an empty E0 state (Section 1).
- All five tops stand open on the two DRC tool rows (Section 5).
- The E0 tag write clocks are gated by the registered lookup of their
  parity, a superset of the memory's write enable; this costs about
  1.2 mW a slice against the exact enable (plan Section 15, run 033).
- C0's, D0's top IR drop is 1.977% and 1.967% against the 2.0% limit;
  E0's is 0.997%.
- On a built tree, ``make -n e0`` lists the rewriting of the two E0
  synthesis stamps, though a real ``make e0`` then does nothing: the
  patched files are older than the copy's own stamp, so make, which
  cannot look at them again under ``-n``, takes them as remade. The
  check of run 034 used ``make -n slice top b0 c0 d0``, which is not
  touched.
- The top's own share is the unit less four slices at their rounded
  figures (31.449 and 25.393 mW); unrounded it is 31.451 and 25.391 mW.

12 Release 1.4
==============

Release 1.4 is commit 27d700f for the layouts, sign-off and hand-off. The
A0, B0, D0 and E0 slices are signed off (SIGNOFF PASS, also under
``--release``), and the A0 to E0 tops stand open on the two DRC tool rows
only.
