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

``make timing_b0_b0 TIMING_PARASITICS=signoff`` (the project's own timing
session on sign-off's extraction of each B0 configuration) gave the B0
column of the README's table: at the top, setup WNS 51.7 ps and worst hold
9.4 ps at SS, 201.0 and 1.4 ps at FF, and the transition nearest its limit
109.1 ps of 110 (``input522/A``), with no pin over it and no hold end under
0 ps in any part, mode or corner. Release 1.0 had 35 pins over the limit at
SS in the same table.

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
