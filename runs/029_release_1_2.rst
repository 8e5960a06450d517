.. ===========================================================================
.. 029_release_1_2.rst  Release 1.2 from a clean checkout
.. ===========================================================================

==============================
Run 029: Release 1.2 (515b8e5)
==============================

1 Method
========

A clean checkout of commit 515b8e5, with ``build/`` empty and an empty
``HOME``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` (115 minutes). It
built both levels of A0 to GDS, ran the sign-off command on ``tfu_slice``
and ``tfu_top`` and the own checks of A0, the B0 ECO of both levels, the
sign-off command on ``tfu_slice-b0`` and ``tfu_top-b0`` and the own checks
of B0, then the C0 top (``make c0``), the sign-off command on
``tfu_top-c0`` and the own checks of C0. The equivalence checker's C0 top
target (in the tools' make include) followed in the same build.

Beside it, in folders of their own (``--out build/signoff_release/NAME``),
the sign-off command ran once more on each of the five configurations with
``--release``, each after the ordinary run of its revision had ended. Then
``make handoff THREADS=8 HANDOFF_RUN=029_release_1_2`` wrote the hand-off
folders of all three revisions, and the hand-off read-back of Section 7
loaded each top's folder in fresh timing sessions.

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
=================  ==============  ============  ============

The four DEFs of A0 and B0 equal those of run 027 byte for byte, and the C0
top's equals that of run 028. A second build of the same flow files, in
another checkout on the same machine and a build folder of its own
(``make slice top``, then ``make b0 c0``, all at ``THREADS=8``), gave the
same bytes for all five DEFs and all five GDS files. The GDS writer's
fixed time stamps (commit f1bfe8e) make a GDS repeat with its DEF; the GDS
files of run 027 still held stream dates, so their MD5s differ from these.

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

``make signoff`` exited 0. The A0 and B0 verdicts are those of run 027.
The equivalence checker proved the C0 top equal to the frozen RTL, with
the slices compared at their pins (EQUIVALENT, exit 0, 8 s).

Figures of the five runs (ns, mW, um2):

==============  ===========  ==========  ==========  ===========  ===========
Configuration   setup slack  hold slack  power       cell area    wire (um)
==============  ===========  ==========  ==========  ===========  ===========
tfu_slice       0.035839     0.004490    69.09       4,875.5      192,068
tfu_top         0.057893     0.004178    308.42      5,568.6      775,978
tfu_slice-b0    0.035838     0.001545    69.11       4,886.5      192,254
tfu_top-b0      0.051670     0.002537    308.49      5,572.0      786,176
tfu_top-c0      0.013944     0.004583    307.88      5,415.1      760,998
==============  ===========  ==========  ==========  ===========  ===========

The figures of the four A0 and B0 runs equal those of run 027, and those of
``tfu_top-c0`` equal those of run 028. ``tfu_top-c0``'s goals passed (die
area 74,451.8 of at most 74,460 um2, cell area 5,415.1 of at most 5,450
um2, power recorded).

The own checks of C0 give flat timing of the unit with the B0 slice of
+8.8 ps setup at SS and +1.6 ps hold at FF (func mode; shift mode has more
slack), ``core_clk`` skew 65.0 ps and ``reg_clk`` 3.4 ps, hold buffers
8.23% of the top's cell area (7,001 cells, 445.7 um2, as the own check
counts them), SLVT 6.3% of cells, and 39,362 of 39,362 flops on chains
with every chain flushed.

Each configuration's run has one note that is not a check: "the design's
flow.sdc names constraints/tfu_top.sdc, which the main [[mode]] does not
list" (``tfu_slice.sdc`` for the B0 slice). The B0 and C0 flows read the
base constraints in synthesis and placement and the B0 constraints by mode
in sign-off, as the plan says (Section 13).

4 Release runs
==============

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top-b0 (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL tfu_top-c0 (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` an open row fails, so each top fails on exactly its
pending DRC rows, with the markers of Section 5.

5 The DRC tool rows, tried again
================================

The sign-off command (version 1.6d) drew the same windows as in runs 027
and 028 and found the same markers: A0 top 1,267 of rule M4.W.3 and 10 of
M4.S.2 (162 of 810 windows), B0 top 1,383 and 6 (162 of 810), C0 top 906
and 6 (157 of 783). The top's deck still takes the memories inside the
slices as absent, and the own check ``nested_boxes`` found every marker of
all three tops inside a nested memory's M4 pins (and, on markers moved by
3 um, fails as it must). The rows stay in ``signoff/pending``.

6 A0, B0 and C0 tops
====================

The three tops are compared in the following table. The figures come from
the sign-off runs of Section 3, the cells by kind from
``flow/records/cell_accounting.py`` on the release databases (B0 with
``--eco``), counted by the names that each stage gives its cells, without
well taps and fill. The fill fan-out is from run 028, on the same DEFs.

=====================================  ===================  ===================  ===================
Figure                                 A0                   B0                   C0
=====================================  ===================  ===================  ===================
Die area (um2)                         76,927.8             76,927.8             74,451.8
Cell area (um2)                        5,568.6              5,572.0              5,415.1
Placed cells                           39,308               39,369               39,038
Synthesized logic                      18,738               18,738               18,561
Scan outputs                           8                    8                    3
Port buffers                           1,335                1,335                1,345
Slew buffers                           11,868               11,870               4,045
Long-wire buffers                      44                   44                   37
Timing buffers                         3,208                3,208                8,311
Clock tree                             562                  562                  559
Hold buffers                           3,545                3,604                6,177
Fill fan-out repeaters (run 028)       5,537                5,538                4,288
Power (mW)                             308.42               308.49               307.88
Worst setup slack, SS                  +57.9 ps             +51.7 ps             +13.9 ps
Worst hold slack, FF                   +4.2 ps              +2.5 ps              +4.6 ps
Transition nearest its limit, SS       129.8 of 150 ps      108.9 of 110 ps      108.0 of 110 ps
                                       (``input496/A``)     (``input522/A``)     (``bvh_out_data[535]``)
IR drop, worst rail                    1.733%               1.733%               1.977%
Wire length (um)                       775,978              786,176              760,998
=====================================  ===================  ===================  ===================

A0 is judged at its own limits (5 ps of hold uncertainty, 150 ps data
transition), B0 and C0 at the B0 limits (10 ps, 110 ps). C0 holds 157 um2
less cell area than B0 on 2,476 um2 less die: the crosstalk cures' slew
buffers are gone (7,825 fewer), but the setup repair's timing buffers
(+5,103) and hold buffers (+2,573) took most of their place (run 028,
Section 4).

7 Hand-off
==========

``make handoff THREADS=8 HANDOFF_RUN=029_release_1_2`` at 515b8e5 wrote
the six folders with no hand step: it took the databases, GDS files,
netlists and slice views as the release build held them, rebuilt no
layout, and wrote only the tops' views (one session a corner) and the
constraints by mode and corner. Each manifest names commit 515b8e5 and run
029_release_1_2; its check against both sign-off reports of the revision
passed, with the GDS and DEF of each folder among the files that sign-off
judged. C0's slice folder holds the B0 slice's files (the same MD5s as
B0's folder).

The read-back loaded each top's hand-off folder in a fresh ``sta`` session
(``sta -no_init -no_splash -threads 4 -exit SESSION.tcl``) for each
revision, mode and corner, and ran none of the flow's scripts. Each
session read, in this order: the kit's cell Liberty of the corner (the 14
LVT, RVT and SLVT libraries that the flow uses), the kit's Liberty of the
two spine memories (``fakeram_256x128``, ``fakeram7_64x256``), the
revision's slice view ``tfu_slice/tfu_slice_CORNER.lib`` from the same
hand-off, then::

  read_verilog tfu_top/tfu_top.v
  link_design tfu_top
  read_spef tfu_top/tfu_top_CORNER.spef
  read_sdc tfu_top/tfu_top_MODE_CORNER.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

Every session linked and read its SPEF and constraints with no error; the
only warnings (37 a session) are the kit Liberty's own. The LEF files were
not read, since a timing session takes no physical view. The worst slacks
(ps) beside the sign-off figures of this run are given below.

=====  ======  ======  ===============  ================  ==============  ===============
Top    Mode    Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back
=====  ======  ======  ===============  ================  ==============  ===============
A0     func    SS      +57.9            +55.5             +14.4           +15.1
A0     func    TT      +152.4           +152.1            +11.7           +12.0
A0     func    FF      +204.5           +207.6            +4.2            +6.9
A0     shift   SS      +703.1           +701.9            +14.4           +23.4
A0     shift   TT      +781.4           +780.8            +11.7           +15.0
A0     shift   FF      +821.5           +821.1            +4.2            +8.6
B0     func    SS      +51.7            +49.2             +9.4            +10.1
B0     func    TT      +148.1           +148.8            +7.1            +7.0
B0     func    FF      +202.1           +204.7            +2.5            +3.1
B0     shift   SS      +703.1           +701.9            +9.4            +18.4
B0     shift   TT      +781.4           +780.8            +7.1            +10.0
B0     shift   FF      +821.5           +821.1            +2.5            +3.6
C0     func    SS      +13.9            +12.0             +25.3           +26.3
C0     func    TT      +130.4           +131.7            +15.0           +16.6
C0     func    FF      +183.7           +188.0            +4.6            +7.1
C0     shift   SS      +659.3           +654.0            +25.3           +31.9
C0     shift   TT      +753.8           +750.8            +15.0           +18.0
C0     shift   FF      +805.7           +803.6            +4.6            +10.1
=====  ======  ======  ===============  ================  ==============  ===============

The read-back's hold slack is up to 9.0 ps more optimistic than
sign-off's (A0, shift mode at SS), and at FF up to 5.5 ps (C0, shift mode);
its setup slack lies between 5.3 ps below and 4.3 ps above sign-off's. The hand-off SPEF is the flow's
own extraction, written in each view session, while sign-off extracts the
GDS with its own rules; the read-back's figures are therefore not sign-off
figures, as the integration notes say (Lilypad-TFU Integration Notes,
Section 8.6).

The ``tfu_top-b0`` rows of ``runs/signoff.csv`` held the figures of run
024 (run 027, Section 2). A further run of ``tfu_top-b0`` with ``--record``
on the release build, in a folder of its own, wrote this run's B0 top
figures there (setup 0.05167 ns, hold 0.002537 ns, cell area 5,571.98 um2);
it ended SIGNOFF OPEN on the same DRC rows.

8 CI
====

A clean clone of 515b8e5, with an empty ``HOME``, ran ``.ci/run`` before
this run (10 passed, 0 failed), and so did a clean clone of bef50fe, the
first commit of this record (10 passed, 0 failed, 7 minutes). The commits
after 515b8e5 change documents, records and the layout picture only.

9 Open
======

- All three tops stand open on the two DRC tool rows (Section 5).
- C0's IR drop is 1.977% against its 2.0% limit, at the middle row of
  ``u_slice0``; no grid trial was made to widen the margin (run 028).
- C0's setup slack is +13.9 ps at SS (``l2_fill_data[157]`` into
  ``u_fill.in_data_q[157]``), against B0's +51.7 ps.
- C0's cell area is 157 um2 under B0's (Section 6).

10 Release 1.2
==============

Release 1.2 is commit 515b8e5. The A0 and B0 slices are signed off
(SIGNOFF PASS, also under ``--release``), and the A0, B0 and C0 tops stand
open on the two DRC tool rows only.
