.. ===========================================================================
.. 021_base_freeze.rst  Clean sign-off of the base freeze, further DRC draws
.. ===========================================================================

=================================
Run 021: Base freeze and DRC draws
=================================

1 Result
========

``make signoff`` ran on a clean checkout of commit a00b2e2 with 8 threads. It
rebuilt both levels from the RTL to GDS, ran the whole sign-off of each and
the own checks. The verdict lines were these:

::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  13 passed, 0 failed

Both limits files now carry the die_area_um2 goal, and the goals check
passed at both levels (13,730.9 and 76,927.8 um2). The final DEFs of both
levels are equal byte for byte to those of run 019. The GDS files differ in
their checksums, and their contents were not compared. The base (A0)
database is frozen at this commit.

2 Figures
=========

The following table gives the sign-off figures of the run.

================================  ==================  ==================
Figure                            Slice               Top
================================  ==================  ==================
Setup slack, SS                   +35.8 ps            +57.9 ps
Hold slack, FF                    +4.5 ps             +4.2 ps
Static IR drop, worst rail        0.95%               1.73%
DRC markers beyond stock          0                   1,277 (tool rows)
Mutants caught, all / control     29 of 30, 19 of 20  30 of 30, 20 of 20
Line / branch coverage            99.3% / 99.3%       99.4% / 99.3%
Synthesized / placed cells        22,248 / 29,339     18,769 / 39,308
Cell area                         4,875.5 um2         5,568.6 um2
Die area                          13,730.9 um2        76,927.8 um2
================================  ==================  ==================

Flat timing gave +29.4 ps of setup at SS and +5.0 ps of hold at FF, with
59.6 ps of core_clk spread. All nine top scan chains flushed.

3 Further DRC draws
===================

The deck runs on a sample of the windows of a die. Two further draws
(``--seed 2`` and ``--seed 3``, each with its own folder) ran on each level's
base database, beside the draw of the whole run. The windows and markers of
each draw, counted by ``flow/records/drc_windows.py``, are listed below.
Stock rules are in the lists and are not judged.

::

  tfu_slice/drc: 36 windows, 36 not in an earlier draw; markers: LIG.LISD.S.7 76, LIG.S.4-5 3115, M1.S.2 3086, M4.S.3 21, M4.S.4 6, M4.S.5 482, V0.S.1 38, V2.M3.AUX.2 11256
  tfu_slice_seed2/drc: 36 windows, 27 not in an earlier draw; markers: LIG.LISD.S.7 16, LIG.S.4-5 2974, M1.S.2 2959, M4.S.3 35, M4.S.4 12, M4.S.5 504, V0.S.1 17, V2.M3.AUX.2 11420, V4.M5.AUX.2 15
  tfu_slice_seed3/drc: 36 windows, 11 not in an earlier draw; markers: LIG.LISD.S.7 192, LIG.S.4-5 3403, M1.S.2 3397, M4.S.3 24, M4.S.4 18, M4.S.5 516, V0.S.1 66, V2.M3.AUX.2 10884, V4.M5.AUX.2 16
  distinct windows in all: 74 of 143

::

  tfu_top/drc: 162 windows, 162 not in an earlier draw; markers: GATE.S.1 44, LIG.LISD.S.7 82, LIG.S.4-5 8845, M1.S.2 8811, M4.S.2 10, M4.S.3 124, M4.S.4 58, M4.S.5 5665, M4.W.3 1267, M5.S.5 2693, M8.S.8 17, V0.S.1 74, V2.M3.AUX.2 43588, V4.M5.AUX.2 71, V5.M6.AUX.2 45302, V7.M8.AUX.2 15131
  tfu_top_seed2/drc: 162 windows, 75 not in an earlier draw; markers: GATE.S.1 88, LIG.S.4-5 8663, M1.S.2 8610, M4.S.2 12, M4.S.3 121, M4.S.4 58, M4.S.5 5501, M4.W.3 1351, M5.S.5 2613, M8.S.8 13, V0.S.1 53, V2.M3.AUX.2 42146, V4.M5.AUX.2 80, V5.M6.AUX.2 45092, V7.M8.AUX.2 14992
  tfu_top_seed3/drc: 162 windows, 61 not in an earlier draw; markers: GATE.S.1 66, LIG.LISD.S.7 82, LIG.S.4-5 8944, M1.S.2 8965, M4.S.2 14, M4.S.3 131, M4.S.4 63, M4.S.5 5395, M4.W.3 1371, M5.S.5 2544, M8.S.8 17, V0.S.1 68, V2.M3.AUX.2 43271, V4.M5.AUX.2 104, V5.M6.AUX.2 44864, V7.M8.AUX.2 15247
  distinct windows in all: 298 of 810

The slice's draws checked 74 of its 143 windows and passed every judged
rule. The top's checked 298 of 810 windows. Its judged markers are M4.W.3
(1,267, 1,351 and 1,371) and M4.S.2 (10, 12 and 14), and nested_boxes put
every one of them on a nested memory's M4 pins in all three draws:

::

  pass M4.S.2: 12 of 12 markers inside a nested memory's M4 pins
  pass M4.W.3: 1351 of 1351 markers inside a nested memory's M4 pins
  pass M4.S.2: 14 of 14 markers inside a nested memory's M4 pins
  pass M4.W.3: 1371 of 1371 markers inside a nested memory's M4 pins

No marker beyond stock lies away from those pins. The draw of the whole
run was also repeated with the sign-off command at version 1.6d on the
database of run 019, and gave the same 1,267 and 10 markers, so the two
tool rows stay.

4 Not run
=========

The windows that no draw reached (69 of the slice's, 512 of the top's) were
not checked.
