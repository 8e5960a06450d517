.. ===========================================================================
.. 025_release_1_0.rst  Release 1.0 from a clean checkout
.. ===========================================================================

==============================
Run 025: Release 1.0 (ee4409c)
==============================

1 Method
========

A clean checkout of commit ee4409c, with ``build/`` empty, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6`` (98 minutes). It built both levels
to GDS, ran the sign-off command on ``tfu_slice`` and ``tfu_top``, the own
checks of A0, the B0 ECO of both levels (with the base sign-off extractions
it reads), the sign-off command on ``tfu_slice-b0`` and ``tfu_top-b0``, and
the own checks of B0. Beside it, in folders of their own (``--out``), the
sign-off command ran once more on each configuration with ``--release``.
``make handoff HANDOFF_RUN=025_release_1_0`` then built the hand-off views.

The final DEFs of both levels in both revisions equal those of runs 021 and
024 byte for byte (MD5 40d99817fdc9, cfa7068f58e4, dd509d6a4489,
61017d3e0f91 for the slice, the top, the B0 slice and the B0 top).

2 Verdicts of make signoff
==========================

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (A0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-b0 (not signed off): 29 passed; open: drc, electrical; not applicable: antenna, rebuilt, faults
  own checks (B0): 13 passed, 0 failed

Figures of the four runs (ns, mW, um2):

==============  ===========  ==========  ==========  ===========  =========
Configuration   setup slack  hold slack  power       cell area    cells
==============  ===========  ==========  ==========  ===========  =========
tfu_slice       0.035839     0.004490    69.093      4,875.5      29,339
tfu_top         0.057893     0.004178    308.42      5,568.6      39,308
tfu_slice-b0    0.035838     0.001545    69.106      4,886.5      29,504
tfu_top-b0      0.058564     0.001065    308.48      5,569.0      39,315
==============  ===========  ==========  ==========  ===========  =========

The open rows are those of ``signoff/pending``: for both tops, the two DRC
tool rows at the slices' memory pins (M4.W.3 1,267 and M4.S.2 10 markers,
every one on a nested memory's pins by the own check ``nested_boxes``); for
the B0 top also the six transition rows (35 pins over 110 ps at SS, worst
129.8 ps; 2 at TT, 113.1 ps; 1 at FF, 110.6 ps; both modes), port nets over
the slices as run 024 describes. Run 026 later traced them to port wires
that had jogged round the via landings of the grid's straps onto the tracks
next to their neighbours.

3 Release runs
==============

``signoff run signoff/NAME.toml --release``, on the same build:

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL tfu_top-b0 (not signed off): 29 passed; failed: drc, electrical; not applicable: antenna, rebuilt, faults

Under ``--release`` nothing may be open, so the pending rows of the two
tops count as failures. Both slices are released; neither top is signed off.

4 Hand-off
==========

``make handoff`` wrote ``build/handoff/{a0,b0}/{tfu_slice,tfu_top}/`` with
13 files for each slice and 16 for each top, and a manifest each. An
excerpt of the B0 top's manifest (size and MD5 columns left out):

::

  # revision b0, level tfu_top, commit ee4409c, run 025_release_1_0
  file         made_by                 source
  tfu_top.def  B0 ECO 8_3_final        build/b0/tfu_top/8_3_final.def
  tfu_top.gds  B0 ECO 8_3_final        build/b0/tfu_top/8_3_final.gds
  tfu_top.lef  views.tcl, SS session   written in this folder
  tfu_top.odb  B0 ECO 8_3_final        build/b0/tfu_top/8_3_final.odb
  tfu_top.v    B0 ECO 8_3_final        build/b0/tfu_top/8_3_final.v

The views were not read back by a chip-level flow.

5 Release 1.0
=============

Release 1.0 is commit ee4409c. Its status: A0 and B0 slices signed off
(SIGNOFF PASS, also under ``--release``); A0 top open on the two DRC tool
rows; B0 top open on those and on the transition of the port nets over the
slices. The later commits change only documents and records.
