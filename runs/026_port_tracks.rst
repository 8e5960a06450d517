.. ===========================================================================
.. 026_port_tracks.rst  B0 top: port-bus wires over the slices on own tracks
.. ===========================================================================

=====================================================
Run 026: Track assignment of the port buses (B0 top)
=====================================================

1 Question
==========

Release 1.0 (run 025) left ``tfu_top-b0`` open on electrical: 35 pins over
the B0 data transition of 110 ps at SS (worst ``input496/A``, 129.8 ps),
2 at TT and 1 at FF, all on port nets that cross a slice. Run 024 had
changed only routing rules through the global router (a wider wire; twice
the spacing on 238 and on 94 nets). This run reads the routes themselves,
moves the port-bus wires over the slices onto tracks of their own as a
stage of the B0 ECO, and judges each trial with the sign-off command's
``slack`` and ``electrical`` groups on the B0 configuration, each in a
folder of its own.

2 Reading of the routed base
============================

``flow/eco/port_tracks.py`` reads the top's routed DEF (the base
``6_final.def``, MD5 cfa7068f58e4, the bytes of run 025). Over a slice the
grid drops a via stack from each M8 strap (1.86 um apart) to each M5 strap
of the slice (4.32 um apart). Each stack lands 0.168 x 0.624 um of M6
(``via6_7`` and ``VIA56`` of the DEF, with their fill), not the 0.22 x
0.7 um first estimated, and a wire keeps the wide-metal spacing of 0.072 um
from it. Of the 2,025 M6 tracks over a slice, 1,150 are free over the whole
slice width (57%, 16.5 a strap period of 29 tracks); over the south-east
slice 1,163 (16.7). The pins of the pass-through and L2 buses are three
tracks apart, 9.7 a strap period.

Between 4.5 um from the pin edge and 10 um from the spine edge (the span
that the stage keeps straight, Section 3), the base wires were as follows.
A wire that runs straight has one M6 piece there; the neighbour figure adds
the parallel length of other nets one track (64 nm) away on both sides.

==========================  ==========  ==========  ==========
Figure                      u_slice1    u_slice2    u_slice3
==========================  ==========  ==========  ==========
Crossing port nets          575         577         577
Straight on one track       223         386         209
M6 pieces a net, mean       8.4         7.5         8.1
Over 10 um of neighbour     294         223         319
Most neighbour (um)         124.8       135.7       126.8
==========================  ==========  ==========  ==========

``u_slice1`` carries ``l2_fill`` and ``l2_req`` (north-east), ``u_slice2``
``bvh_out`` (south-west) and ``u_slice3`` ``bvh_in`` (south-east); the
``hit`` pins over ``u_slice0`` are nine tracks apart and were left alone.

The 35 pins of release 1.0 are given below, from
``flow/records/port_nets.py`` on the B0 DEF of run 025 and that run's
sign-off ``timing/func/SS/max_slew.rpt`` (this run's reading of it, in
``build/signoff_trials/b0_base``): the net, the slice, the M6 length and
pieces over the whole slice width, and the neighbours at 64 nm, then at
128 nm, with their parallel lengths in um (the largest three, and how many
more).

::

  pin                 slew   net                  slice       M6  pc  at 64 nm  |  at 128 nm
  input496/A          129.8  bvh_in_data[546]     u_slice3   105.9   2  bvh_in_data[545]:97.0 bvh_in_data[544]:42.1 bvh_in_data[547]:0.1  |  bvh_in_data[544]:40.0
  input1307/A         127.2  l2_fill_data[81]     u_slice1   105.9   2  l2_fill_data[83]:93.4 l2_fill_data[82]:40.0 net19662:0.4  |  l2_fill_data[87]:32.7 l2_fill_data[83]:9.8 +3
  input176/A          124.2  bvh_in_data[258]     u_slice3   105.9   4  bvh_in_data[262]:78.0 bvh_in_data[261]:47.6 bvh_in_data[263]:6.5 +3  |  bvh_in_data[262]:15.2 bvh_in_data[263]:14.8 +4
  input396/A          120.4  bvh_in_data[456]     u_slice3   105.9   3  bvh_in_data[457]:105.2 bvh_in_data[460]:0.2 bvh_in_data[453]:0.2 +1  |  bvh_in_data[458]:105.2 bvh_in_data[457]:0.5 +1
  input1289/A         118.8  l2_fill_data[65]     u_slice1   105.9   3  l2_fill_data[63]:103.7 l2_fill_data[66]:0.1  |  l2_fill_data[64]:105.7 l2_fill_data[62]:0.3 +2
  input1287/A         118.6  l2_fill_data[63]     u_slice1   105.9   2  l2_fill_data[65]:103.7  |  l2_fill_data[61]:103.6 l2_fill_data[64]:2.1 +2
  input264/A          118.0  bvh_in_data[337]     u_slice3   106.1   5  bvh_in_data[339]:99.0 bvh_in_data[340]:2.1 bvh_in_data[334]:1.5 +1  |  bvh_in_data[336]:99.3 bvh_in_data[330]:4.4 +3
  input397/A          118.0  bvh_in_data[457]     u_slice3   105.9   1  bvh_in_data[456]:105.2  |  bvh_in_data[460]:98.0 bvh_in_data[456]:0.5
  bvh_out_data[554]   117.8  bvh_out_data[554]    u_slice2   105.9  10  bvh_out_data[555]:70.8 bvh_out_data[551]:70.7 bvh_out_data[559]:1.3 +2  |  bvh_out_data[555]:18.1 bvh_out_data[553]:18.1 +1
  rebuffer21173/A     116.7  bvh_in_data[282]     u_slice3   105.9   4  bvh_in_data[279]:61.8 bvh_in_data[283]:39.5 bvh_in_data[285]:9.4 +5  |  bvh_in_data[280]:22.5 bvh_in_data[287]:19.1 +3
  load_slew22261/A    116.4  l2_fill_data[239]    u_slice1   105.9   4  l2_fill_data[243]:90.9 l2_fill_data[238]:4.5 net7892:3.3 +3  |  l2_fill_data[237]:96.8 l2_fill_data[240]:3.4 +2
  input958/A          115.9  l2_fill_data[228]    u_slice1   105.9   5  l2_fill_data[229]:96.8 l2_fill_data[231]:3.5 net12214:1.2 +2  |  l2_fill_data[231]:97.5 l2_fill_data[232]:3.5 +3
  input1309/A         115.7  l2_fill_data[83]     u_slice1   105.9   4  l2_fill_data[81]:93.4 l2_fill_data[82]:9.8 l2_fill_data[80]:0.6 +2  |  l2_fill_data[78]:93.3 l2_fill_data[82]:39.9 +2
  input959/A          115.1  l2_fill_data[229]    u_slice1   105.9   6  l2_fill_data[228]:96.8 l2_fill_data[233]:0.6 net12214:0.4 +2  |  l2_fill_data[227]:96.8 l2_fill_data[233]:3.4 +3
  bvh_out_data[80]    114.6  bvh_out_data[80]     u_slice2   105.9  50  bvh_out_data[81]:10.9 bvh_out_data[84]:10.2 bvh_out_data[82]:4.2 +2  |  bvh_out_data[82]:90.2 bvh_out_data[83]:6.2 +2
  load_slew22259/A    114.5  bvh_in_data[339]     u_slice3   105.9   3  bvh_in_data[337]:99.0 bvh_in_data[336]:1.5 bvh_in_data[330]:1.5  |  bvh_in_data[341]:97.4 bvh_in_data[338]:4.5 +3
  input199/A          114.3  bvh_in_data[279]     u_slice3   105.9  13  bvh_in_data[282]:61.8 bvh_in_data[287]:17.9 bvh_in_data[286]:12.5 +6  |  bvh_in_data[287]:62.3 bvh_in_data[283]:44.2 +7
  input860/A          114.2  l2_fill_data[13]     u_slice1   105.9   2  l2_fill_data[14]:84.8 l2_fill_data[21]:6.3 l2_fill_data[11]:0.7  |  l2_fill_data[17]:105.7 l2_fill_data[21]:11.7
  input507/A          113.5  bvh_in_data[556]     u_slice3   105.9   2  bvh_in_data[553]:81.5 bvh_in_data[554]:9.8  |  bvh_in_data[555]:105.8
  input131/A          113.5  bvh_in_data[217]     u_slice3   105.9   8  bvh_in_data[216]:79.7 bvh_in_data[219]:13.6 bvh_in_data[214]:8.7 +3  |  bvh_in_data[215]:80.9 bvh_in_data[216]:1.6 +2
  input1330/A         113.2  l2_fill_id[2]        u_slice1   105.9   1  l2_req_addr[39]:91.6  |  l2_fill_data[0]:86.4 l2_fill_data[1]:17.8 +2
  input96/A           112.8  bvh_in_data[186]     u_slice3   105.9   9  bvh_in_data[185]:81.3 bvh_in_data[182]:5.1 net17747:3.3 +7  |  bvh_in_data[184]:74.2 bvh_in_data[190]:10.3 +6
  input319/A          112.6  bvh_in_data[387]     u_slice3   105.9   3  bvh_in_data[388]:91.5 bvh_in_data[386]:2.5 bvh_in_data[390]:1.3  |  bvh_in_data[390]:101.7 bvh_in_data[386]:3.8
  input320/A          112.5  bvh_in_data[388]     u_slice3   105.9   5  bvh_in_data[387]:91.5 bvh_in_data[386]:3.1 bvh_in_data[390]:0.1  |  bvh_in_data[386]:98.7 bvh_in_data[389]:5.3 +1
  input1123/A         111.6  l2_fill_data[377]    u_slice1   105.9   6  l2_fill_data[373]:64.6 l2_fill_data[372]:10.4 l2_fill_data[374]:6.1 +5  |  l2_fill_data[374]:77.3 l2_fill_data[379]:16.8 +7
  input345/A          111.5  bvh_in_data[40]      u_slice3   105.9   4  bvh_in_data[39]:68.4 bvh_in_data[46]:14.2 _08127_:4.6 +4  |  bvh_in_data[38]:75.4 net4712:8.1 +7
  input1215/A         111.3  l2_fill_data[45]     u_slice1   105.9   3  l2_fill_data[48]:85.9 l2_fill_data[41]:2.1 l2_fill_data[46]:0.1  |  l2_fill_data[44]:90.6 l2_fill_data[49]:14.0 +2
  input1001/A         111.2  l2_fill_data[267]    u_slice1   105.9  16  l2_fill_data[266]:39.3 l2_fill_data[273]:39.1 l2_fill_data[263]:4.9 +7  |  l2_fill_data[262]:38.5 l2_fill_data[264]:26.4 +4
  input975/A          111.2  l2_fill_data[243]    u_slice1   105.9   9  l2_fill_data[239]:90.9 l2_fill_data[240]:1.4 _07801_:1.4 +5  |  l2_fill_data[242]:86.5 l2_fill_data[236]:9.4 +5
  input95/A           111.1  bvh_in_data[185]     u_slice3   105.9   4  bvh_in_data[186]:81.3 net17747:2.9 bvh_in_data[183]:2.8 +4  |  bvh_in_data[183]:87.8 bvh_in_data[187]:19.3 +4
  input430/A          111.1  bvh_in_data[487]     u_slice3   105.9   3  bvh_in_data[486]:89.6 bvh_in_data[489]:0.1  |  bvh_in_data[485]:105.6
  bvh_out_data[473]   110.8  bvh_out_data[473]    u_slice2   105.9   3  bvh_out_data[475]:104.9 bvh_out_data[474]:9.2  |  bvh_out_data[472]:105.5
  bvh_out_data[249]   110.4  bvh_out_data[249]    u_slice2   105.9  11  bvh_out_data[253]:87.4 bvh_out_data[250]:2.8 bvh_out_data[251]:1.0 +1  |  bvh_out_data[252]:88.4 bvh_out_data[255]:1.7 +1
  input429/A          110.2  bvh_in_data[486]     u_slice3   105.9   4  bvh_in_data[487]:89.6 bvh_in_data[485]:0.3  |  bvh_in_data[489]:88.9 bvh_in_data[485]:8.4 +2
  input73/A           110.0  bvh_in_data[165]     u_slice3   105.9   5  bvh_in_data[164]:66.1 bvh_in_data[162]:17.0 bvh_in_data[166]:16.7 +3  |  bvh_in_data[164]:4.3 bvh_in_data[162]:3.1 +4

This confirms the reading that led to this run, with small corrections:
``bvh_in_data[546]`` has 105.9 um of M6 over the slice in 2 pieces (3 with
the pin stub outside it), beside ``bvh_in_data[545]`` for 97.0 um and
``bvh_in_data[544]`` for 42.1 um (139.2 um in all, against 141.7 first
read). All failing pins' nets but one have 85 to 144 um of neighbour at
minimum pitch; ``bvh_out_data[80]`` has 29.8 um, but runs in 50 pieces and
beside ``bvh_out_data[82]`` at 128 nm for 90.2 um. ``bvh_in_data[100]``,
which passes, has 8.6 um between the strips.

3 The stage
===========

``port_tracks.py`` plans, for each slice, in the order of the pins:

- each pin takes the nearest free track (``free track``), so that a pin in a
  band jogs off it in the 1 um between the last column of landings and the
  pin (edge jog);
- an order-keeping assignment by dynamic programming gives each wire a free
  track with no wire on the next track, with a second empty track asked for
  next and the shortest jogs last. No wire has a neighbour at minimum pitch;
  the wires move up to 9.5 um from their pins, since 9.7 pins a period would
  need 18.4 tracks and the free tracks above and below the pin windows are
  taken;
- each wire is written whole, from the pin on M6, with a main jog on M7 to
  its track between two columns of landings, 11 to 11.2 um from the pin edge
  at most, over the slice on its track, and at the spine with a jog placed
  clear of the supply stacks and crossing the fewest spine wires, down to
  the net's own wires below M6 (its ``VIA56`` and everything under it);
- M6 blockages as wide as a wire stand on every other track between 4.5 um
  from the pin edge and 10 um from the spine edge (4,346 in all).

``8_0_tracks.tcl`` removes the wires of the 1,729 port nets and of 26 spine
nets that reached over a slice, writes the planned wires, and lets the
router route the 26 and part what the written wires meet at the spine.
Nets that come out over 10 um longer than written are written and routed
again, twice at most (3 nets). The blockages go, the router's check counts
again (0 violations), and the wiring check finds no fault. No cell is added,
moved or changed.

4 Trials
========

Each trial ran the stage on the base top and was judged with ``signoff run
signoff/tfu_top_b0.toml -D b0_stage=trials/NAME/8_0_tracks --only
slack,electrical`` before the edits of the ECO (so hold at FF stands before
its repair). Pins over 110 ps in functional mode:

======  ==========================================================  ==============================  ==========
Trial   Change                                                      SS / TT / FF                    Kept
======  ==========================================================  ==============================  ==========
base    release 1.0 (B0 of run 025)                                 35 / 2 / 1, worst 129.8 ps
t1      router routes the nets, blockages on the spare free tracks  451 / 227 / 195, worst 358 ps   none
        (the first t1, with blockages over runs of tracks, ended
        with 9,660 violations and was not judged)
t2, t3  wires written from the pin to the spine strip, loose end    not judged: 1,637 and 1,695     dropped
                                                                    nets routed anew off track
t4      wires written whole, spine jogs between drop and slice      9 / 6 / 3, worst 194.6 ps       whole wires
t6      spine jogs up to 4 um into the spine, off supply stacks     not judged: 15 nets off track   yes
t7      blockages on every other track                              8 / 3 / 2, worst 222.3 ps       yes
t8      spine nets under written wires routed again (1,462)         route did not close (348)       dropped
t9      spine jogs that cross the fewest spine wires                5 / 1 / 1, worst 167.5 ps       yes
t10     nets over 10 um longer written again (3)                    1 / 0 / 0, 112.4 ps, a spine    yes
                                                                    net the stage routed again
======  ==========================================================  ==============================  ==========

The remaining misses of t4 to t9 were nets whose spine end the router had
taken round a detour of 20 to 100 um, not neighbours. The whole B0 ECO on
the stage then gave, in the sign-off command's whole run on ``tfu_top-b0``:

- first: 5 pins over at SS (``bvh_out_data[22]``, 130.3 ps, and its
  neighbours). The edits had upsized the driver of ``bvh_out_data[22]``
  (BUFx12f to BUFx16f), the legalizer shifted it 3.4 um, and the router took
  that net and three neighbours round detours of up to 40 um;
- with the blockages kept in the incremental route: 2 pins over at SS
  (``bvh_out_data[52]``, 116.9 ps);
- with the port-track nets and their cells kept as they are by the edits:
  no pin over at any corner, and one hit input (``hit_data[66]``) at
  -0.09 ps of hold at FF, which the top's hold margin of 3 ps in place of
  1.5 ps answers.

5 Result
========

The final B0 top of this run (``make b0``, the commits up to 92b78d8) was
judged with ``--only slack,electrical,frozen`` (``build/signoff_trials/b0_m3``):

::

  PASS  frozen       6 of 6 items passed, 94 s
  PASS  electrical   13 of 13 items passed, 186 s
  PASS  slack        36 of 36 items passed, 186 s
  figures: period_ns=0.937 setup_slack_ns=0.05167 hold_slack_ns=0.002537

A whole run of the sign-off command on the step before (hold margin
1.5 ps) had passed every other check but ``levels`` (the B0 slice had not
been signed off in that build folder) and ``record`` (the top's power
without the slice's own figure, for the same reason), and stood OPEN on
DRC with the two tool rows of A0 (M4.W.3, 1,383 markers in the drawn
windows; M4.S.2, 6). The release run (run 027) judges the final databases
whole.

Port wires over the slices, between the strips, after the stage
(``port_tracks.py`` on the final DEF):

==========================  ==========  ==========  ==========
Figure                      u_slice1    u_slice2    u_slice3
==========================  ==========  ==========  ==========
Straight on one track       465         467         467
M6 pieces a net, mean       1.2         1.2         1.2
Over 10 um of neighbour     4           6           5
Most neighbour (um)         13.0        13.3        13.0
==========================  ==========  ==========  ==========

A wire with two pieces there has its main jog inside the span. The port
wires grew by 5.2 um on average (``bvh_in``: 111.1 to 116.2 um; ``l2_req``,
whose pins stand farther from their cells: 110.1 to 124.0 um), 42.9 um at
most.

Nets rerouted: the stage wrote the 1,729 port-bus nets (every bit of
``bvh_in_data``, ``bvh_in_valid``, ``bvh_out_data``, ``bvh_out_valid``,
``l2_fill_data``, ``l2_fill_id``, ``l2_fill_valid``, ``l2_req_addr``,
``l2_req_id``, ``l2_req_ready`` and ``l2_req_valid``), routed again 26 spine
nets that had M6 wire over a slice, and wrote 3 nets again
(``bvh_in_data[36]``, ``l2_fill_data[280]``, ``l2_fill_data[469]``). The
router moved the wires of 3,891 further nets, at the spine ends, to make
way. ``runs/026_rerouted_nets.txt`` (``flow/records/rerouted_nets.py`` on
the base and the stage's DEFs) names them all. Sign-off's frozen check
counts 5,891 nets rerouted against the base, which adds the nets that the
edits touched and their 61 new nets.

ECO figures of the final B0 top: 61 cells added (hold buffers), 9 resized
and 28 swapped at the same width (sign-off: 37 resized), 0 moved (sign-off:
0), hold repaired to 3 ps. ``bvh_out_data[473]``, 110.8 ps in release 1.0,
reads 87.5 ps at SS with sign-off's parasitics of the step before (the
project's own timing session on ``build/signoff/tfu_top-b0``'s SPEF, not a
sign-off figure); its driver stays a BUFx12f, since the edits keep the
cells of the port-track nets (Section 4).

6 Smaller items
===============

- a. ``flow/eco/legalize.py`` and the plan's ECO section cite "iPL -
  Placement Tool: Introduction to the iPL Placement Tool", Sections 2.1,
  2.2 and 5, and "AMF-Placer 2.0: GlobalPlacer Class Reference", public
  member functions.
- b. In release 1.0 sign-off counted ``load_slew6117`` and ``load_slew7600``
  as moved (``signoff run ... --only frozen``, ``build/signoff_trials/
  rel_frozen``). ``load_slew7600`` (BUFx12f to BUFx16f) was shifted by the
  legalizer; ``load_slew6117`` (BUFx5 to BUFx2) kept its origin but was set
  from MY to its row's R0. The legalizer now keeps the mirror and counts a
  change of orientation; the counts agreed at 1 in the first B0 of this run
  and at 0 in the final one.
- c. The records of runs 020 and 024 speak of the repair and the router; the
  excerpts with their codes stand in ``tools/logs/crosstalk_buffers.txt``
  and ``tools/logs/wide_wire_taper.txt``.
- d. ``flow/handoff/sdc_resolve.py`` writes the hand-off SDCs by mode and
  corner, each port budget against the reference pin that sign-off resolved
  in the revision's run (the pin differs by corner: ``core_clk`` took
  ``u_dist.dist_data_q[227]``, ``u_slots.filled_q[48]`` and
  ``u_slots.next_q[53][4]`` at SS, TT and FF in this run's B0 before the
  stage). It failed, as it should, on a copy of sign-off's constraints with
  two reference pins for ``core_clk`` and on one with none.
- e. The plan's Section 7.4.1 gives the strap bands, the free tracks per
  strap period and the limit of the A0 pins.

7 Not run
=========

The trial layouts (``t1`` to ``t10``) were judged by the ``slack`` and
``electrical`` groups alone. The stage was not tried with other strip
widths or jog costs. No chip-level flow read the resolved hand-off SDCs;
``make handoff`` reads them in the top's view sessions.

