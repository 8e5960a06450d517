.. ===========================================================================
.. 027_release_1_1.rst  Release 1.1 from a clean checkout
.. ===========================================================================

==============================
Run 027: Release 1.1 (92b78d8)
==============================

1 Method
========

A clean checkout of commit 92b78d8, with ``build/`` empty, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6`` (87 minutes). It built
both levels to GDS, ran the sign-off command on ``tfu_slice`` and
``tfu_top``, the own checks of A0, the B0 ECO of both levels (the top's
port-track stage and its sign-off extraction first), the sign-off command
on ``tfu_slice-b0`` and ``tfu_top-b0``, and the own checks of B0. Beside
it, in folders of their own (``--out``), the sign-off command ran once more
on each configuration with ``--release``. ``make handoff
HANDOFF_RUN=027_release_1_1`` then built the hand-off views, and ``make
timing_b0_b0 TIMING_PARASITICS=signoff`` the B0 column of the
before-and-after table.

The final DEFs of A0 equal those of runs 021 and 025 byte for byte (MD5
40d99817fdc9 for the slice, cfa7068f58e4 for the top), and so does the B0
slice's (dd509d6a4489). The B0 top's (4c344c2edb1e) equals that of run 026's
last build, on which the equivalence checker proved the B0 top equal to the
frozen RTL with the slices as black boxes (its B0 top target in the tools' make include:
EQUIVALENT, exit 0).

2 Verdicts of make signoff
==========================

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (A0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-b0 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
  own checks (B0): 13 passed, 0 failed

Figures of the four runs (ns, mW, um2):

==============  ===========  ==========  ==========  ===========  ===========
Configuration   setup slack  hold slack  power       cell area    wire (um)
==============  ===========  ==========  ==========  ===========  ===========
tfu_slice       0.035839     0.004490    69.09       4,875.5      192,068
tfu_top         0.057893     0.004178    308.42      5,568.6      775,978
tfu_slice-b0    0.035838     0.001545    69.11       4,886.5      192,254
tfu_top-b0      0.051670     0.002537    308.49      5,572.0      786,176
==============  ===========  ==========  ==========  ===========  ===========

The ``tfu_top-b0`` rows of ``runs/signoff.csv`` still hold the figures
recorded in run 024 (setup 0.058564 ns, hold 0.001065 ns), not those above.

Open in both tops: drc rule/M4.W.3 and rule/M4.S.2, the tool rows of
``signoff/pending``. In ``tfu_top-b0`` the deck drew other windows than in
A0 and found 1,383 and 6 markers (A0: 1,267 and 10); the own check
``nested_boxes`` placed the slice memories' pins in the B0 top and found
every one of them inside those pins. ``tfu_top-b0``'s electrical check found
no pin over the 110 ps data transition at SS, TT or FF in either mode; the
pin nearest the limit is ``input522/A`` (``bvh_in_data[56]``) at 108.9 ps
at SS. The own checks of B0 give flat timing of the unit under the B0
constraints with the flow's parasitics of setup +29.4 ps at SS and hold
+1.6 ps at FF in both modes, core_clk skew 61.1 ps, and at the top 5.90% of
cell area in hold buffers and 10.0% of cells in SLVT.

3 Release runs
==============

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top-b0 (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

Under ``--release`` an open row fails, so both tops fail on exactly their
pending DRC rows.

4 Before and after
==================

The hand-off takes a table of worst hold slack, worst transition and setup
WNS per level, before and after the ECO. Its A0 columns come from ``make
timing_a0_base timing_a0_b0 TIMING_PARASITICS=signoff`` in run 024, on the
databases that this run rebuilt byte for byte, and its B0 column from ``make
timing_b0_b0 TIMING_PARASITICS=signoff`` in this run. Both use the project's
own timing session on sign-off's extraction of each configuration. The
figures are in ps, in functional mode. The transition is the pin nearest its
limit, with that limit and the number of pins over it. Shift mode has the
same hold and transition figures and more setup slack.

The following table gives the figures of both revisions.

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
top    SS      transition       54.8 / 60         130.1 / 110, 39   109.1 / 110, 0
top    SS      setup WNS        57.6              57.6              51.7
top    FF      worst hold       4.8               -0.2              1.4
top    FF      transition       47.3 / 60         110.6 / 110, 1    50.8 / 60, 0
top    FF      setup WNS        205.2             205.2             201.0
flat   SS      worst hold       10.4              5.4               6.0
flat   SS      transition       54.8 / 60         130.1 / 110, 411  109.1 / 110, 0
flat   SS      setup WNS        35.7              35.7              35.7
flat   FF      worst hold       4.5               -0.5              1.5
flat   FF      transition       50.6 / 60         110.6 / 110, 1    50.8 / 60, 0
flat   FF      setup WNS        198.4             198.4             195.7
=====  ======  ===============  ================  ================  ================

The top's transition nearest the limit is ``input522/A``. No hold end of B0
is under 0 ps in any part, mode or corner. Release 1.0 had 35 pins over the
limit at SS in the same table.

The ECO's edits on the release databases are given in the following table.
The slice's figures are those of run 024 and the top's those of run 026,
whose final DEFs this run rebuilt byte for byte. The top's shares of hold
buffers and SLVT come from the own checks of this run.

=======================  ========================  ====================================
Figure                   ``tfu_slice``             ``tfu_top``
=======================  ========================  ====================================
Nets routed again        none                      1,729 port-bus nets on tracks of
                                                   their own, 26 spine nets, and 3,891
                                                   moved by the router at the spine
                                                   ends (sign-off counts 5,891)
Cells added              165 (71 hold, 94          61 hold buffers
                         buffers)
Cells resized            0                         9, and 28 same-width swaps
                                                   (sign-off counts 37)
Cells moved (2% budget)  0 of 586                  0 of 786 (legalizer and sign-off)
Hold buffers, cell area  4.54% (limit 8%)          5.90% (limit 10%)
SLVT share of cells      8.8% (limit 25%)          10.0% (limit 25%)
=======================  ========================  ====================================

5 Hand-off
==========

``make handoff HANDOFF_RUN=027_release_1_1`` at 92b78d8 stopped at the
first folder: the run label given to ``sdc_resolve.py`` held a comma inside
make's ``if`` function. Commit 03c6db7 mended the label, and the top's view
rule then found its constraint helpers undefined, since they stood below
the rule in ``tools/handoff.mk``; commit e3a2586 moved them up. Both change
``tools/handoff.mk`` alone. The hand-off views were built at e3a2586 in the
release build. A first attempt was started with ``THREADS=4``, which changed
the flow's settings stamp and began to rebuild the layouts; it was stopped,
and the run with ``THREADS=8`` rebuilt them: the DEFs came out byte for byte
as above, the slice views equal to those of this session's other build, and
the GDS files differed only by their time stamps. The four GDS files that
sign-off had judged (kept aside before the rebuild) were then copied into
the hand-off folders over the new ones, and the four manifests written
again with the ``manifest.py`` command lines of ``make handoff``; the
manifests name commit e3a2586 and give those GDS files' MD5 (ccd5b118,
16e86c7c, 453b26ed, a527c9c8 for the A0 slice and top and the B0 slice and
top).

Correction, found after the release by the hand-off's check against
sign-off's reports (run 028): the A0 slice GDS in the hand-off (MD5
ccd5b118, SHA-256 b6d9eba1) is not the file that the A0 sign-off runs
judged (SHA-256 3ce83eb0). The file kept aside had already been streamed
again by the stopped ``THREADS=4`` attempt. It differs from a new stream of
the same DEF only in the GDS time stamps, so the layout is the one signed
off, but the bytes are not. The other three GDS files equal the judged
ones. The GDS writer now writes fixed time stamps, and ``make handoff``
copies only files whose hash the revision's sign-off report records.

Each folder's constraints are one file a mode and corner, with each port
budget written against the reference pin that the revision's sign-off run
resolved at that corner (for ``core_clk`` at the A0 top:
``u_slots.filled_q[48]$_DFFE_PP_/CLK`` at TT); the top's views were written
from those files, in sessions that did not read the sign-off command's
helper.

6 CI
====

A clean clone of 5f813ce, with an empty ``HOME``, ran ``.ci/run``: 10 passed,
0 failed, exit 0.

7 Release 1.1
=============

Release 1.1 is commit 92b78d8. Both slices are signed off (SIGNOFF PASS,
also under ``--release``), and both tops stand open on the two DRC tool
rows. Apart from the two hand-off fixes of Section 5, the commits after
92b78d8 change documents and records only.
