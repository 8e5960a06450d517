.. ===========================================================================
.. 028_c0_top.rst  C0 top on the B0 slice: spine, grid, pins and route
.. ===========================================================================

===================================
Run 028: C0 top on the B0 slice
===================================

1 Question
==========

Release 1.1 (run 027) closed B0 on the A0 top's database, whose spine, pins
and grid were sized before the crosstalk cures and the port tracks were
understood. C0 lays the top out again from the frozen RTL, on the B0 slice
and under the B0 limits, to recover area (Implementation Plan, Section 13).
This run records the trials that set C0's floorplan, grid, route and repair,
each judged at placement or global route first, and the first whole layout
with its sign-off.

All trials ran at eight threads from the synthesized netlist, each in a
folder of its own, with the flow's stage scripts and settings as committed
at the time, and differ only as the tables say.

2 Trials before the detailed route
==================================

The first C0 layout read the B0 constraints in synthesis as well. Their file
loads the base constraints through a relative path that synthesis may not
read, so the netlist was built for area with no clock, and placement repair
began at -727 ps. Synthesis now reads the base constraints, which differ
from B0's only in the hold uncertainty and the transition limit that it does
not use.

The repair settings were then judged at global route. The figures are given
in the following table (cells without taps and fill, cell area in um2). The
hold margin at the tree was 5 ps where the table names none.

=====  ==================================================  =======  ========  =========  ============
Trial  Change                                              Cells    Area      Setup      Hold buffers
=====  ==================================================  =======  ========  =========  ============
E2     transition 110 ps from placement on                 41,165   5,800.2   +6.2 ps    4,892
E1     transition 150 ps before routing                    39,519   5,455.6   -17.6 ps   7,316
E4     as E1, hold margin 2 ps at the tree                 39,096   5,408.0   -19.9 ps   6,892
E5     as E2, hold margin 2 ps at the tree                 41,902   5,832.5   +4.2 ps    5,744
E3     as E2, port registers in strips (at the tree)       46,859   n/a       +7.2 ps    3,487
T2     as E2, fill tree with drivers on two trunks         44,118   6,027.8   -127.6 ps  5,264
E7     as E4 (hold 1 ps), fill tree of row buffers         37,594   5,376.2   +2.2 ps    4,963
C0     as E4 (hold 1 ps), no fill tree                     37,593   5,353.7   +14.1 ps   5,528
=====  ==================================================  =======  ========  =========  ============

Holding the transition to 110 ps from placement on (E2) added about 3,400
cells at placement alone, almost all of them inverter pairs of the setup
repair on the port nets and the slices' outputs. The B0 evidence is that
A0's layout, repaired to 150 ps, had only its port nets and two hit inputs
over 110 ps at sign-off (run 022), so C0 repairs to 150 ps before routing
and to 105 ps on the routed layout.

The port-register strips (E3) held the pass-through stages and the fill
input register at the spine edges beside their pins. The legalizer then had
no room for the input buffers there, and the port nets took more repeaters,
not fewer. The first fill tree (T2) stacked 512 drivers on two trunks;
legalization moved cells up to 121 um and global route read -127.6 ps. The
second (E7) put one buffer in each row between that row's two pins and
left the register where the placer had it. It cut the fill fan-out from
3,998 to 2,993 repeaters, but the register's net to the two buffers still
took two slew buffers a bit, the area did not fall, and the port inputs'
transitions got worse (148 pins over 150 ps against 47). Neither strips nor
tree are kept.

3 Port tracks
=============

Three ways of keeping the port wires on their tracks during the route were
tried, each with a blockage as wide as a wire on every M6 track over a slice
other than its pins' tracks. The results are given in the following table.

=======================================================  ==========================================
Blockages                                                Result
=======================================================  ==========================================
M6 and M7 from global route on                           global route 8,488 gcell edges short
M6 for the detailed route, up to 0.3 um from the spine   3,933 router violations, 1,699 over the
                                                         north-east slice within 7 um of the spine
M6 for the detailed route, 10 um short of the spine      2,774 violations, guides change rows over
                                                         the slices
M6 from global route on, 10 um short of the spine        global route clean; 5,508 violations in
                                                         the fifth round of the detailed route
=======================================================  ==========================================

C0 therefore routes without blockages and then runs B0's port-track stage on
the routed database (Section 13.4 of the plan). On the first whole layout
the stage ran after the routed repair. Sign-off then read setup +53.2 ps,
hold -4.6 ps at FF (63 ends, the worst ``hit_data[56]`` into
``u_intake.s0_data_q[56]``) and a worst transition of 104.8 ps. The review
of the plan (finding C6) and the hit inputs (C9) moved the routed repair
after the stage, with the port-track nets and their cells held and the
empty tracks blocked while it routes, added ``hit_`` to the stage, and
raised the routed hold target to 10 ps above the uncertainty (C10). The
grid got one more strap at each slice end (C8).

The plan of the stage on the routed DEF moved no wire more than 1.8 um from
its pin's track, all within 3.3 um of the die edge, and the hit wires not
at all. After the stage every one of the 1,923 port wires runs straight on
one M6 track over its slice, and none has more than 10 um of neighbour at
minimum pitch (``reports/5_3_tracks.txt``); two nets were written again and
the router's check found no fault.

4 First whole layout
====================

The layout of C0 as committed (commit 6fcb0e6) is summed up below against
A0 and B0 of release 1.1 (run 027). Cells are placed standard cells without
well taps and fill, counted by the names that each stage gives them
(``flow/records/cell_accounting.py``).

==============================  =============  =============  =============
Figure                          A0             B0             C0
==============================  =============  =============  =============
Die area (um2)                  76,927.8       76,927.8       74,451.8
Cell area (um2)                 5,568.6        5,572.0        5,415.1
Placed cells                    39,308         39,369         39,038
Synthesized logic               18,738         18,738         18,561
Port buffers                    1,335          1,335          1,345
Slew buffers                    11,868         11,870         4,045
Long-wire buffers               44             44             37
Timing buffers                  3,208          3,208          8,311
Clock tree                      562            562            559
Hold buffers                    3,545          3,604          6,177
Fill fan-out repeaters          5,537          5,538          4,288
Fill fan-out area (um2)         432.7          432.8          337.7
==============================  =============  =============  =============

C0 has 157 um2 less cell area than B0 and 2,475 um2 less die area, and the
cures' slew buffers are gone (7,823 fewer), but timing buffers (+5,103) and
hold buffers (+2,573) took most of their place. The setup repair buffers
the long nets into and out of the slices with inverter pairs where the
cures had sharpened them before, and the 10 ps hold uncertainty pads the
scan links (3,307 of the 6,177 hold buffers stand before SI pins). The fill
fan-out counts every buffer and inverter between the forwarding register
and the slices' fill pins, the synthesized inverter of each bit included.

The accounting of C0 by stage is given below.

::

  Standard cells of tfu_top_c0 in the routed database, by kind and by the stage that added them (cells / um2).

  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  kind                 synthesis      floorplan      pdn            scan           gplace         place          cts            grt            drt            tracks         repair         total
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  synthesized logic    18561 / 3121                                                                                                                                                         18561 / 3121
  well taps                                          3620 / 106                                                                                                                             3620 / 106
  scan outputs                                                                     3 / 0                                                                                                    3 / 0
  port buffers                                                                                    1345 / 107                                                                                1345 / 107
  slew buffers                                                                                    2824 / 397     8 / 1          624 / 122                                    589 / 46       4045 / 566
  long-wire buffers                                                                               33 / 3                        1 / 0                                        3 / 1          37 / 4
  timing buffers                                                                                  6886 / 469     1005 / 79      420 / 34                                                    8311 / 582
  clock tree                                                                                                     559 / 105                                                                  559 / 105
  hold buffers                                                                                                   5170 / 337     369 / 28                                     638 / 38       6177 / 403
  resized (area)                                                    7590 / +553                   2182 / +41     3802 / -26     2605 / -36                                   760 / -9       16939 / +522
  all                  18561 / 3121   0 / 0          3620 / 106     0 / 553        3 / 0          11088 / 1016   6742 / 495     1414 / 148     0 / 0          0 / 0          1230 / 75      42658 / 5515
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============

  Synthesized: 18855 cells, 3139.9 um2.
  Placed without taps and fill: 39038 cells.
  Synthesized cells kept: 18561; sizing grew their area from 3120.7 to 3718.6 um2.
  Cells removed by stage: gplace 9, place 225, cts 1034, grt 320.

5 Sign-off
==========

A whole run of ``tfu_top-c0`` on this layout (``build/signoff/tfu_top-c0``)
passed 27 checks and failed three:

::

  FAIL  drc          3 of 5 items passed, 1703 s
        fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' ...
        fail rule/M4.W.3: 906 of 'M4 vertical width may not be an even integer multiple ...
  FAIL  levels       0 of 1 items passed, 0 s
        fail tfu_slice: no run of its own has judged this GDS; see 'signoff help levels'
        error run: runs/signoff.csv has no row for tfu_top-c0: run once with --record, and commit it

The two DRC rules are the tool rows of A0 and B0: every marker lies on a
memory pin inside a slice (own check ``nested_boxes``, 6 of 6 and 906 of
906), and they stand in ``signoff/pending``. ``levels`` failed because the
B0 slice's GDS had been streamed again with fixed time stamps and
``tfu_slice-b0`` had not yet judged it in this build; a run of
``tfu_slice-b0`` then gave SIGNOFF PASS (30 checks) on it. Without that run
the top's power and drop counted no slice current (31.5 mW, 0.30%). The
figures were then recorded with ``--record`` on the groups that give them,
with ``levels`` passing. The main figures are given in the following table.

==============================  =================  =================
Figure                          B0 (run 027)       C0
==============================  =================  =================
Setup slack, SS                 +51.7 ps           +13.9 ps
Hold slack, FF                  +2.5 ps            +4.6 ps
Worst transition, SS            108.9 ps           108.0 ps (``bvh_out_data[535]``)
IR drop, worst rail             1.73%              1.977% (VDD, at ``u_slice0``'s middle row)
Power                           308.49 mW          307.88 mW
Wire length                     786,176 um         760,998 um
==============================  =================  =================

The own checks (``make own_checks_c0``) passed 13 of 13: scan 39,362 of
39,362 flops on chains and every chain flushed, flat timing of the unit with
the B0 slice at +8.8 ps setup (SS) and +1.6 ps hold (FF) in both modes,
``core_clk`` skew 65.0 ps, hold buffers 8.23% of cell area, SLVT 6.3% of
cells. The equivalence checker proved the C0 top (its C0 top target in the
tools' make include) equal to the frozen RTL, with the slices compared at
their pins.

6 Open and not done
===================

- The top's drop is 1.977% against its 2.0%. Each stack over a slice
  carries about 1.5 times A0's current, as the plan foresaw, and the worst
  point is the middle row of slice 0. No grid trial was made to widen the
  margin.
- Setup slack fell from B0's +51.7 ps to +13.9 ps, on the L2 fill input
  ``l2_fill_data[157]`` into ``u_fill.in_data_q[157]``.
- The cell area fell by 157 um2 only. The cures' slew buffers went, but the
  setup repair and the B0 hold uncertainty added timing and hold buffers.
  The port-register strips and the fill trees that tried to shorten the
  long nets did not pay (Section 2).
- The C0 figures above come from this session's build, not yet from a
  clean checkout (release 1.2, run 029).
