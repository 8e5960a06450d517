.. ===========================================================================
.. 032_release_1_3.rst  Release 1.3 from a clean checkout, with D0
.. ===========================================================================

=====================================
Run 032: Release 1.3 (884e8bd, D0 in)
=====================================

1 Method
========

A clean checkout of commit 884e8bd, with ``build/`` empty and an empty
``HOME``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` (started
17:05 UTC, 179 minutes). It built both levels of A0 to GDS, ran
the sign-off command on ``tfu_slice`` and ``tfu_top`` and the own checks of
A0, the B0 ECO of both levels, the sign-off command on ``tfu_slice-b0`` and
``tfu_top-b0`` and the own checks of B0, the C0 top (``make c0``), the
sign-off command on ``tfu_top-c0`` and the own checks of C0, then D0
(``make d0``: the D0 slice to GDS and views, and the D0 top), the sign-off
command on ``tfu_slice-d0`` and ``tfu_top-d0`` and the own checks of D0.
The sign-off command compared the project's locked limits with the lock
in every run (``lock``: 3 of 3 items passed).

Beside it, in folders of their own (``--out build/signoff_release/NAME``),
the sign-off command ran once more on each of the seven configurations with
``--release`` (``-j 5``), each after the ordinary run of its configuration
had ended. The lock compared in all fourteen runs. The equivalence
checker's C0 top and D0 slice targets (in the tools' make include) ran in
the same build after the hand-off below.

The hand-off and its read-back ran in the same checkout after it was moved
to commit 6ae93d8, whose changes after 884e8bd touch the hand-off,
its read-back and documents only (no stage script, constraint or sign-off
configuration): ``make handoff handoff_readback THREADS=8
HANDOFF_RUN=032_release_1_3 -j 2``. Before it, ``make -n slice top b0 c0
d0`` listed nothing to build.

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
=================  ==============  ============  ============

The five DEFs and GDS files of A0, B0 and C0 equal those of run 029 byte
for byte. The D0 slice's DEF and GDS, and the D0 top's GDS, equal those of
the build of run 030. The D0 top's DEF is C0's, as the plan says (Section
14): D0 changes the slice only, and the top's GDS differs by the merged
slice.

3 Verdicts of make signoff
==========================

::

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

``make signoff`` exited 0. The A0, B0 and C0 verdicts are those of
run 029; D0's are those of run 030.

Figures of the seven runs (ns, mW, um2):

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
==============  ===========  ==========  ==========  ===========  ===========

The figures of A0, B0 and C0 equal those of run 029, and D0's those of
run 030; ``tfu_slice-d0`` and ``tfu_top-d0`` passed their goals (power
68.739 of at most 68.77 mW and 306.41 of at most 306.58 mW; IR drop in the
slice 0.946% of at most 0.955%). The D0 top's timing, area and wire
figures are C0's, since its database is C0's; its power and IR drop follow
the D0 slice (IR drop 1.967%, C0 1.977%).

The own checks of D0 give flat timing of the unit with the D0 slice of
+11.4 ps setup at SS and +3.2 ps hold at FF (func mode), ``core_clk`` skew
64.3 ps and ``reg_clk`` 3.4 ps, hold buffers 4.89% of the slice's cell area
and 8.23% of the top's, SLVT 6.3% of the top's cells, and 39,362 of 39,362
flops on chains with every chain flushed. Those of A0, B0 and C0 equal run
029's. In each of the four revisions the six reject steps of the own
checks (flat timing with a late clock and a missing slice, moved DRC
markers, reset without its reset, a cut scan link, skew, an all-SLVT
slice) failed on their bad input as they must (24 of 24).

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

Under ``--release`` an open row fails, so each top fails on exactly its
pending DRC rows (M4.S.2 and M4.W.3, the only items that failed in each
top's report); the slices pass. The seven runs took 13 to 33 minutes each
at ``-j 5``, from 17:23 to 20:35 UTC.

5 The DRC tool rows, tried again
================================

The sign-off command (version 1.6d) drew the same windows as in run 029
and found the same markers: A0 top 1,267 of rule M4.W.3 and 10 of M4.S.2,
B0 top 1,383 and 6, C0 top 906 and 6, and the D0 top, the C0 database with
the D0 slice merged, 906 of M4.W.3 and 6 of M4.S.2, as C0. The top's deck still takes the memories
inside the slices as absent: its note lists only the top's own memories
(``fakeram7_64x256``, ``fakeram_256x128``) as black boxes taken as their
LEF pins. The own check ``nested_boxes`` found every marker of the four
tops inside a nested memory's M4 pins, and fails, as it must, on the
markers moved by 3 um. The rows stay in ``signoff/pending``.

6 Slice power, B0 against D0
============================

The sign-off figures of the two slices on the workload (TT, the locked
testbench's activity), from the runs of Section 3, in mW:

=======================================  =========  =========  =========
Figure                                   B0         D0         D0 - B0
=======================================  =========  =========  =========
Total                                    69.106     68.739     -0.368
Internal                                 53.029     52.750     -0.279
Switching                                4.082      4.023      -0.059
Leakage                                  1.596      1.566      -0.030
Clock                                    2.758      2.743      -0.016
Sequential                               4.978      4.743      -0.235
Combinational                            3.289      3.174      -0.115
Memories, with their fixed share         58.081     58.079     -0.002
=======================================  =========  =========  =========

The breakdown by kind of cell is that of run 030 (Section 2): the
memories' free-running clock pins take 47.68 mW of B0's 69.11 mW, their
fixed share 10.40 mW, and the slice's own logic and clock 11.0 mW. D0
moves flops and some logic to regular Vt; its sequential power falls by
0.235 mW and its combinational power by 0.115 mW. D0's goals of 68.77
mW a slice and 306.58 mW for the unit pass (goals check of
``tfu_slice-d0`` and ``tfu_top-d0``).

The unit's power on the workload in each revision, from the top's
sign-off run (each slice counted with the power of its own run):

========  ==========  ================  ====================
Revision  Unit (mW)   Slice (mW)        Top's own share (mW)
========  ==========  ================  ====================
A0        308.42      69.093            32.05
B0        308.49      69.106            32.06
C0        307.88      69.106 (B0)       31.45
D0        306.41      68.739            31.45
========  ==========  ================  ====================

7 Hand-off
==========

``make handoff THREADS=8 HANDOFF_RUN=032_release_1_3`` at 6ae93d8 wrote
the eight folders (``a0``, ``b0``, ``c0`` and ``d0``, each with
``tfu_slice`` and ``tfu_top``) with no hand step. It rebuilt no layout and
wrote only the tops' views (one session a corner) and the constraints by
mode and corner; every other file is a copy. Each manifest names commit
6ae93d8 and run 032_release_1_3, and its check against both sign-off
reports of the revision passed (each slice folder: 6 of its 17 files as
sign-off judged them; each top folder: 2 of 20, its GDS and DEF among
them). C0's slice folder holds the B0 slice's files.

New in this release, each folder's SPEF is sign-off's extraction of the
level (``parasitics/CORNER.spef`` of the revision's sign-off run; the three
corners' files are the same), and the tops' timing views were written from
it. The reason: the layout tool's extractor, on the routed C0 top with
sign-off's rules file and cut resistances and the same extraction
commands, gave 138.8 pF of wire capacitance where sign-off's gave 128.5 pF
(the DEF read with the LEFs, as sign-off reads it, gave the same 138.8
pF). The layout flow's own extraction is therefore about 8% heavier than
sign-off's, and the release 1.2 folders, which carried it, read back up
to 2.7 ps of hold and 5.3 ps of setup away from sign-off (run 031). The
slices' Liberty views in every folder are still those that the tops were
built and signed off with, written by the flow from its own extraction.

``make handoff_readback`` then loaded every folder in a fresh ``sta``
session for each level, mode and corner (48 sessions, two at a time, four
threads each), with ``flow/handoff/readback.tcl``: the kit's 14 cell
Liberty files of the corner, the level's memories' Liberty, for a top the
folder's slice view of the corner, then the folder's netlist, SPEF and
constraints of the mode, ``set_propagated_clock``, and the worst setup and
hold slack. ``flow/records/readback_table.py`` set each against the
sign-off figure of the same level, mode and corner in the revision's
``report.json`` (C0's slice against ``tfu_slice-b0``)::

  Rev  Level      Mode   Corner    Setup,     Setup,   Diff     Hold,      Hold,   Diff  Over 1 ps
                                 sign-off  read-back         sign-off  read-back
  A0   tfu_slice  func   SS         +35.8      +35.8   -0.0     +10.6      +10.6   -0.0
  A0   tfu_slice  func   TT        +285.6     +285.6   +0.0      +7.0       +7.0   +0.0
  A0   tfu_slice  func   FF        +413.0     +413.0   +0.0      +4.5       +4.5   +0.0
  A0   tfu_slice  shift  SS       +5687.6    +5687.6   -0.0     +10.6      +10.6   -0.0
  A0   tfu_slice  shift  TT       +5772.8    +5772.8   -0.0      +7.0       +7.0   +0.0
  A0   tfu_slice  shift  FF       +5821.4    +5821.4   +0.0      +4.5       +4.5   +0.0
  A0   tfu_top    func   SS         +57.9      +57.9   +0.0     +14.4      +14.4   +0.0
  A0   tfu_top    func   TT        +152.4     +152.4   -0.0     +11.7      +11.7   +0.0
  A0   tfu_top    func   FF        +204.5     +204.5   -0.0      +4.2       +4.2   +0.0
  A0   tfu_top    shift  SS        +703.1     +703.1   +0.0     +14.4      +14.4   +0.0
  A0   tfu_top    shift  TT        +781.4     +781.4   -0.0     +11.7      +11.7   +0.0
  A0   tfu_top    shift  FF        +821.5     +821.5   +0.0      +4.2       +4.2   +0.0
  B0   tfu_slice  func   SS         +35.8      +35.8   +0.0      +6.1       +6.1   -0.0
  B0   tfu_slice  func   TT        +285.6     +285.6   +0.0      +3.1       +3.1   -0.0
  B0   tfu_slice  func   FF        +413.0     +413.0   +0.0      +1.5       +1.5   -0.0
  B0   tfu_slice  shift  SS       +5687.3    +5687.3   +0.0      +6.1       +6.1   -0.0
  B0   tfu_slice  shift  TT       +5772.6    +5772.6   +0.0      +3.1       +3.1   -0.0
  B0   tfu_slice  shift  FF       +5821.3    +5821.3   -0.0      +1.5       +1.5   -0.0
  B0   tfu_top    func   SS         +51.7      +51.7   +0.0      +9.4       +9.4   +0.0
  B0   tfu_top    func   TT        +148.1     +148.1   -0.0      +7.1       +7.1   -0.0
  B0   tfu_top    func   FF        +202.1     +202.1   -0.0      +2.5       +2.5   +0.0
  B0   tfu_top    shift  SS        +703.1     +703.1   +0.0      +9.4       +9.4   +0.0
  B0   tfu_top    shift  TT        +781.4     +781.4   -0.0      +7.1       +7.1   -0.0
  B0   tfu_top    shift  FF        +821.5     +821.5   +0.0      +2.5       +2.5   +0.0
  C0   tfu_slice  func   SS         +35.8      +35.8   +0.0      +6.1       +6.1   -0.0
  C0   tfu_slice  func   TT        +285.6     +285.6   +0.0      +3.1       +3.1   -0.0
  C0   tfu_slice  func   FF        +413.0     +413.0   +0.0      +1.5       +1.5   -0.0
  C0   tfu_slice  shift  SS       +5687.3    +5687.3   +0.0      +6.1       +6.1   -0.0
  C0   tfu_slice  shift  TT       +5772.6    +5772.6   +0.0      +3.1       +3.1   -0.0
  C0   tfu_slice  shift  FF       +5821.3    +5821.3   -0.0      +1.5       +1.5   -0.0
  C0   tfu_top    func   SS         +13.9      +13.9   +0.0     +25.3      +25.3   +0.0
  C0   tfu_top    func   TT        +130.4     +130.4   +0.0     +15.0      +15.0   -0.0
  C0   tfu_top    func   FF        +183.7     +183.7   +0.0      +4.6       +4.6   -0.0
  C0   tfu_top    shift  SS        +659.3     +659.3   +0.0     +25.3      +25.3   +0.0
  C0   tfu_top    shift  TT        +753.8     +753.8   +0.0     +15.0      +15.0   -0.0
  C0   tfu_top    shift  FF        +805.7     +805.7   +0.0      +4.6       +4.6   -0.0
  D0   tfu_slice  func   SS         +16.6      +16.6   +0.0     +18.5      +18.5   -0.0
  D0   tfu_slice  func   TT        +268.8     +268.8   -0.0      +9.9       +9.9   +0.0
  D0   tfu_slice  func   FF        +401.6     +401.6   -0.0      +2.7       +2.7   +0.0
  D0   tfu_slice  shift  SS       +5663.0    +5663.0   +0.0     +18.5      +18.5   -0.0
  D0   tfu_slice  shift  TT       +5760.8    +5760.8   -0.0      +9.9       +9.9   +0.0
  D0   tfu_slice  shift  FF       +5815.0    +5815.0   -0.0      +2.7       +2.7   +0.0
  D0   tfu_top    func   SS         +13.9      +13.9   +0.0     +25.3      +25.3   +0.0
  D0   tfu_top    func   TT        +130.4     +130.4   +0.0     +15.0      +15.0   -0.0
  D0   tfu_top    func   FF        +183.7     +183.7   +0.0      +4.6       +4.6   -0.0
  D0   tfu_top    shift  SS        +659.3     +659.3   +0.0     +25.3      +25.3   +0.0
  D0   tfu_top    shift  TT        +753.8     +753.8   +0.0     +15.0      +15.0   -0.0
  D0   tfu_top    shift  FF        +805.7     +805.7   +0.0      +4.6       +4.6   -0.0
  rows: 48, rows with a difference over 1 ps: 0

Every session linked and read its SPEF and constraints with no error. The
warnings are the kit Liberty's own (160 a library group over the 48
sessions) and, in the slice sessions, the fill and tap cells of the slice
netlist, which have no Liberty and become empty black boxes. The largest
difference over the 96 figures is 0.0006 ps. Only the worst slacks were
compared, not the path lists, and no session read the LEF files.

At 6ae93d8 the table script also exited 1 when a row was marked; it
was changed afterwards to mark only, which leaves this table as it is.
The table is a record of this release, not a check (design review, C5):
it marks a row more than 1 ps from sign-off and judges nothing, and it
stops only on a session log or report that it cannot read. A trial of the
target on the release 1.2 build folder, whose A0 slice folder still held
the release 1.2 files (the flow's SPEF, and scan enable held on the port
in shift mode), marked six rows (A0 slice: hold up to 9.9 ps and setup up
to 3,612 ps from sign-off in shift mode, setup 6.4 ps in functional mode
at SS); once that folder was written again, no row was marked.

8 Equivalence
=============

Sign-off's ``equiv`` check passed in all seven runs. After ``make
signoff``, in the same build, the equivalence checker proved the C0 top
(the slices compared at their pins; the D0 top is the same database) and
the D0 slice's final layout equal to the frozen RTL: both EQUIVALENT,
exit 0, the verdict lines as in runs 029 and 030 (excerpts in
``tools/logs/``).

9 CI
====

The project's CI ran ``.ci/run`` on 884e8bd when it landed, and passed
(486 s). The commits after 884e8bd change the hand-off, its read-back,
the tools' README and documents. A clean clone of 0261161, the commit
that adds this record, ran ``.ci/run`` with an empty ``HOME``: 10 passed,
0 failed (8 minutes). ``signoff lock`` gave LOCK PASS on the same tree.

10 Open
=======

- All four tops stand open on the two DRC tool rows (Section 5).
- C0's and D0's IR drop at the top is 1.977% (C0) and 1.967% (D0)% against the 2.0% limit;
  no grid trial was made to widen the margin (run 028).
- D0's goals were written after the global-route trials and after two D0
  layouts had been built, though before any D0 sign-off (run 030,
  Section 5).
- D0's IR bar of 0.955% stands as a ``[[goal]]`` on ``ir_drop_pct`` in
  ``tfu_slice-d0``: the sign-off command refuses a second ``[limits]``
  value for a locked limit (run 030).
- The slices' Liberty views in every folder were written from the layout
  flow's extraction (Section 7).

11 Release 1.3
==============

Release 1.3 is commit 884e8bd for the layouts and sign-off, with the
hand-off of 6ae93d8. The A0, B0 and D0 slices are signed off
(SIGNOFF PASS, also under ``--release``), and the A0, B0, C0 and D0 tops
stand open on the two DRC tool rows only.
