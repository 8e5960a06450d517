.. ===========================================================================
.. integration.rst  Rules for placing the unit in the chip
.. ===========================================================================

=============================
Lilypad-TFU Integration Notes
=============================

1 Design
========

Lilypad-TFU is a hard macro of 291.924 x 263.520 um on ASAP7 that computes the level
of detail of ray hits, filters their texels through a texture cache and
returns one RGBA result per hit. It connects to the traversal unit at its west
and east edges, to the L2 at the east edge, to the shader at the north edge
and to the register bus, clocks, resets and scan at the south edge. A BVH node
bus of the traversal unit passes through it from east to west. The GPU carries
40 units.

The port list, formats and register map are those of the Lilypad-TFU
Interface Specification. The internal design is given in the Lilypad-TFU
Implementation Plan. These notes give the rules that the chip must keep around
the unit.

2 Clocks
========

The unit has two clock inputs. ``core_clk`` runs at 1.067 GHz (0.937 ns),
one eighth of the 8,533 MT/s LPDDR5X transfer rate, and clocks every port but
the register port. ``reg_clk`` runs at 200 MHz (5.0 ns) and is asynchronous
to ``core_clk``. The unit synchronizes all signals between them, so the chip
needs no phase relation. In shift mode both clocks run at 10.0 ns.

Both clock pins are at the south edge. The clock trees inside the unit start
at these pins, and their insertion delay is given in the Liberty views. The
port budgets of the Lilypad-TFU Implementation Plan, Section 8.5 are measured
from the clock at the pins.

3 Traffic rules
===============

3.1 Ray tags
------------

The ray tag (hit record bits 31:0) is the only way to match a result with its
hit, because results of different hits return in any order. The sender must
keep each tag unique among the hits that have been accepted and whose results
have not yet returned (Lilypad-TFU Interface Specification, Section 4.1). A
ray that samples several textures needs one tag per lookup, for example a ray
number in the upper bits and a lookup number in the lower bits. Two
outstanding hits with one tag give two results that cannot be told apart.

3.2 BVH pass-through
--------------------

``bvh_out_valid`` and ``bvh_out_data`` follow ``bvh_in_valid`` and
``bvh_in_data`` by two cycles of ``core_clk``, always. The path has no
back pressure, no reset and no dependence on the rest of the unit, so nodes
keep moving through either reset and through register accesses. The traversal
unit must budget the two cycles in its own node pipeline. Because the valid
flops have no reset, ``bvh_in_valid`` must be driven to a known level from
power-up, and ``bvh_out_valid`` is defined from the third edge after that.
The 576 bits (512 data, 64 ECC) are carried unchanged and are not checked.

4 Ports, edges and layers
=========================

The unit is a rectangle with its pins on all four edges. The pins are listed by
edge in the following table. Every port is registered inside the unit.

======  ==========================================================  ====  =====
Edge    Ports                                                       Pins  Layer
======  ==========================================================  ====  =====
West    ``hit_valid``, ``hit_ready``, ``hit_data``                  194   M6
West    ``bvh_out_valid``, ``bvh_out_data``                         577   M6
East    ``l2_req_valid``, ``l2_req_ready``, ``l2_req_addr``,        56    M6
        ``l2_req_id``
East    ``l2_fill_valid``, ``l2_fill_id``, ``l2_fill_data``         519   M6
East    ``bvh_in_valid``, ``bvh_in_data``                           577   M6
North   ``ret_valid``, ``ret_ready``, ``ret_data``                  98    M7
South   ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,    77    M7
        ``cfg_ack``, ``cfg_rdata``
South   ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``,   23    M7
        ``scan_en``, ``scan_in``, ``scan_out``
======  ==========================================================  ====  =====

Signals route on M1 to M7 and the power grid takes M8 and M9, so the chip has
no routing layer over the unit. The west and east pins are spread at two M6
tracks a pin or more. The east edge, with 1,152 pins, needs 147 um of its
264 um at that pitch.

5 Resets
========

5.1 Lengths and sequencing
--------------------------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time relative to either clock. The unit synchronizes each one
and applies it synchronously, so both clocks must run while a reset is low.
Each pulse must meet its minimum length in the Lilypad-TFU Interface
Specification, Section 2.2, counted in cycles of running clocks. At power-up,
both resets are held low until the clocks are stable and then for at least
that length.

The two resets are independent. Either may be applied alone, and they need no
order when applied together. A core reset alone leaves the register port
working, and a register reset alone leaves the core running. The edges at
which the unit first accepts a transfer after each reset are those of the
Interface Specification, Section 2.3.

5.2 L2 reset rule
-----------------

Both sides of the L2 interface belong to the core reset, so the L2 must see
the unit's ``core_rst_n``. While ``core_rst_n`` is low, the L2 holds
``l2_req_ready`` low, sends no fill and discards every request of this unit
that it has accepted and not answered. The unit ignores fills until its core
logic leaves reset, and it drops and counts (``FILL_DROP_COUNT``) a fill for a
slot that is not outstanding. Without this rule a late fill could land in a
staging slot that the reset freed and a new request reused, and return the
wrong line.

5.3 Register set-up after a core reset
--------------------------------------

A core reset returns all registers to their defaults and clears the descriptor
load flags. The descriptor RAM keeps its contents, so descriptors written
before the reset stay valid. Software must repeat its set-up after every core
reset, as follows:

1. Write ``CONTROL`` and ``LOD_BIAS`` again if they differ from their
   defaults.
2. For each descriptor to be written, write ``DESC_INDEX`` and all four
   ``DESC_DATA`` words before the write command. A command whose index or
   data were not loaded since the last core reset is refused.
3. Read ``STATUS`` after each descriptor write command and check that
   ``DESC_ERROR`` is clear.

A register access that is in progress when a core reset arrives completes
after the core leaves reset and is acknowledged once, but its write may be
lost. The set-up above covers that case.

6 Scan
======

The unit has nine scan chains (``scan_in[8:0]``, ``scan_out[8:0]``). Chains 0
to 7 are on ``core_clk`` and pass through the four slices. Chain 8 holds the
``reg_clk`` flops. ``scan_en`` selects shift and also drives the test enable of
every clock gate, so that gated flops shift. In E0 it also holds every
memory clock gate open, so the memories are clocked during shift. Timing is signed off in the
functional mode and in shift mode at 10.0 ns on both clocks. The chain lengths
are given in the scan report of the hand-off.

7 Power
=======

The unit has one supply domain, VDD and VSS, and no power switch. Its grid is
on M8 and M9 across the whole outline, and the chip connects to the M9 straps.
The static drop inside the unit is held to 3% of the supply per rail, of which
1.0% is inside each slice and 2.0% at the top. The macro powers used for that
analysis are listed in the following table, and the chip analysis should use
the same figures.

=======================  =====  ===========  =========
Macro                    Count  Per macro    Total
=======================  =====  ===========  =========
``fakeram7_256x32``      32     1.0 mW       32.0 mW
``fakeregfile_32x46``    8      0.4 mW       3.2 mW
``fakeregfile_64x64``    8      0.8 mW       6.4 mW
``fakeram_256x128``      1      2.5 mW       2.5 mW
``fakeram7_64x256``      2      3.0 mW       6.0 mW
Total                    51                  50.1 mW
=======================  =====  ===========  =========

8 Hand-off views
================

8.1 Revisions and files
-----------------------

Five revisions are delivered. A0 is built from the base database. B0 is
the same design after an ECO on the frozen A0 database that meets 10 ps of
hold uncertainty at SS and FF and a data transition of 110 ps (clock nets
keep 60 ps). C0 is a new layout of the top from the frozen RTL under the B0
limits, on a narrower die (282.528 x 263.520 um), with the B0 slice
unchanged; its pins stand at other places than those of A0 and B0
(Implementation Plan, Section 13.3). D0 is the C0 top with a new layout of
the slice for power, which keeps B0's abstract and limits (Implementation
Plan, Section 14). E0 is D0 with a clock gate in front of every memory clock
pin, by an RTL patch and an ECO on the D0 slice and the C0 top that keeps
their pins, abstract and limits (Implementation Plan, Section 15).
``make handoff`` copies every view of the five revisions
from the signed-off build into ``build/handoff/REVISION/LEVEL/`` (``a0``,
``b0``, ``c0``, ``d0`` or ``e0``, ``tfu_slice`` or ``tfu_top``) and rebuilds
nothing. Every file that a sign-off run of the
revision judged must carry the hash that the run recorded, or the hand-off
stops. C0's slice folder holds the B0 slice, and D0's top folder holds
the C0 top's database with the D0 slice's GDS merged. Each folder holds the files of
the following table and ``manifest.tsv``, which names each file with its
size, MD5 sum, the step that made it, the build file it was taken from, the
commit and the run. ``HANDOFF_RUN`` on make's command line names the run.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``LEVEL.gds``              layout; the top's GDS holds the four slices of its revision
``LEVEL.lef``              abstract with pins, obstructions and supply pins
``LEVEL_SS.lib``           timing model at SS (0.63 V, 100 C), likewise ``_TT`` and
                           ``_FF``; each corner was written in a session of its own
``LEVEL_SS.spef``          parasitics of the level: sign-off's extraction, copied
                           from the revision's sign-off run (ASAP7 has one set of
                           RC rules, so the three files are the same)
``LEVEL.v``                routed netlist; the top instantiates ``tfu_slice``
``LEVEL_func_SS.sdc``      constraints of the functional mode at SS, likewise
                           ``_TT``, ``_FF`` and ``LEVEL_shift_*.sdc`` for shift
                           mode, with the project's own files read in line and each
                           port budget written against the register clock pin that
                           sign-off took for the mean clock arrival at that corner
``LEVEL.odb``,             routed database and its DEF
``LEVEL.def``
``tfu_top_views_*.sdc``    the constraints the top's views were written from
                           (without ``set_driving_cell``)
=========================  ==========================================================

The project's constraints count each port budget from the mean clock
arrival at the level's registers, through a helper of the sign-off command
that picks a register clock pin as the reference in each session. The
hand-off copies read without that command: ``flow/handoff/sdc_resolve.py``
leaves out the line that reads the helper and writes each budget as
``-clock CLOCK -reference_pin [get_pins {PIN}]``, with the pin that the
revision's sign-off run used at that corner (its
``timing/MODE/CORNER/effective.sdc``). The pin differs between corners, so
there is one file a corner. The script fails when sign-off's constraints
give a clock no pin or more than one (seen to fail on both, run 026).
``make handoff`` therefore needs the sign-off runs of the revision's
configurations in their default folders first. In the shift files the
case analysis on ``scan_en`` is set on the scan flops' ``SE`` pins instead
of the port. With the kit's Liberty, OpenSTA passes no rising edge through
an ICG cell whose ``SE`` is held at 1, so a case analysis on the port
would leave every register behind a clock gate untimed in shift mode.
The views were written from constraints without
``set_driving_cell``, because a timing model counts the driving cell into
every arc. The chip's own drivers therefore come on top of the Liberty
arcs. The top's timing views were written from sign-off's SPEF of the top.
The slice's timing views are those that the top was built and signed off
with, written by the layout flow from its own extraction, which gives the
same layout about 8% more wire capacitance than sign-off's (run 032).

To use a revision, read the top's LEF and Liberty of the corner, or, for
flat analysis, both netlists with the slice's SPEF read once for each of
the four instances (``read_spef -path u_sliceN``) and the top's SPEF. The
slice views of a revision are those that its top was built and signed off
with, so the views of different revisions must not be mixed.

8.2 Clocks at the pins
----------------------

C0 has a clock tree of its own, whose insertion delays are in its top's
Liberty views. A0 and B0 keep the base clock tree. At SS with sign-off's parasitics,
``core_clk`` reaches the four slices' clock pins 192.9 to 207.9 ps after the
top's ``core_clk`` pin, and the top's registers 431.4 ps after it on
average (446.1 ps at most). Inside a slice the registers are clocked
239.8 ps after its pin on average (run 013), so that the slices' registers
and the top's line up. ``reg_clk`` reaches the top's registers 136.0 to
139.1 ps after its pin; it does not enter the slices. The insertion delays
of each corner are in the Liberty views. Skew per domain over the whole unit
is 59.6 ps (A0) and 59.7 ps (B0) for ``core_clk`` and 3.1 ps for ``reg_clk``
(own check ``flat``).

8.3 Power and IR drop
---------------------

Power at sign-off's default corner and activity (TT, activity from the
bench without cell delays, so glitch power is left out): 69.1 mW a slice, of
which 58.1 mW are its memories' stated powers, and 308.5 mW for the whole
unit, of which 276.4 mW are the four slices (runs 021 and 024; B0 adds
under 0.1 mW). Static IR drop with ideal supplies: 0.95% of VDD inside a
slice (budget 1.0%) and 1.73% at the top (budget 2.0%), in A0 and B0. The
C0 top gives 307.9 mW for the unit and 1.98% of drop at the top, with the
worst point at the middle row of ``u_slice0`` (run 029). E0 gives 34.8 mW a
slice and 164.7 mW for the unit on the same workload, with 0.46% of drop in
a slice and 1.00% at the top (run 033), because each memory is clocked only
when it is accessed. A workload with more misses or reads raises that
figure toward D0's. The memories' powers are estimates, as stated in
Section 7.

8.4 Pins
--------

The pins by edge are those of Section 4 in every revision, and C0's and D0's
stand on the same edges at other places; B0 kept every pin, its order, the
outline, the macros and the clock tree, as the B0 sign-off's frozen check
confirms.

8.5 What changed in B0
----------------------

- The slice gained 165 cells: 71 hold buffers and 94 buffers behind delay
  cells whose output transition exceeded 110 ps. No base cell moved or
  changed.
- At the top, release 1.1 routes the port-bus wires that cross a slice
  (``bvh_in``, ``bvh_out``, ``l2_fill``, ``l2_req``; 1,729 nets) again, each
  on an M6 track of its own with an empty track on each side over the slice,
  and 26 spine nets that had reached over a slice (run 026). Port pins,
  their order and every placed cell stay as they were; a port wire now runs
  up to 9.5 um above or below its pin over the slice and jogs back at both
  ends. The edits then gained 61 hold buffers, resized 9
  cells and swapped 28 to cells of the same width; no cell moved.
- Hold at FF went from -0.5 to +1.5 ps in the slice and to +2.5 ps at
  the top under the B0 limits, with sign-off's parasitics; setup kept its
  slack. No pin exceeds the 110 ps data transition at any corner (release
  1.0: 35 port pins at SS, worst 129.8 ps). The constraints by mode are the
  B0 files, which read the base files unchanged and then set the hold
  uncertainty and the transition.

8.6 What changed in D0
----------------------

- The D0 slice is a new layout from the frozen RTL with B0's abstract
  (equal line for line after the writer's header) and B0's limits, placed
  in the C0 top's unchanged database. Its flops and some of its logic are
  regular-Vt where B0's were low-Vt, so the slice draws 68.74 mW against
  B0's 69.11 mW (run 030).
- The slice's registers are clocked 240.2 ps after its pin at SS and 139.9
  ps at FF on average, against B0's 239.8 and 139.8 ps.
- Setup slack inside the slice is +16.6 ps at SS (B0: +35.8 ps) and hold
  slack +2.7 ps at FF (B0: +1.5 ps), with sign-off's parasitics.
- The slice's views differ from B0's in their timing only. A chip that
  holds the C0 top can take the D0 slice's GDS and views in place of B0's.

8.7 What is open or was not run
-------------------------------

- The port wires over the slices pass the 110 ps transition with the
  BUFx4 driving cell and 10 fF load of the constraints. A chip that drives
  those inputs more weakly, or loads the outputs more, should time them
  again with its own drivers.
- DRC of the top (every revision): two M4 rules stand open as tool rows at
  the slices' memory pins, which the own check ``nested_boxes`` places and
  finds every marker on.
- The memories are black boxes with typical timing only; their layout,
  power and timing at SS and FF are estimates.
- No LVS deck exists for ASAP7: sign-off traced metal and vias to the cells'
  pins and extracted no device. No antenna rules exist for the kit.
- The hand-off views were not read back by a chip-level flow, and no
  session read the LEF files. ``make handoff_readback`` loads every folder
  of the four revisions alone in fresh timing sessions, one for each
  level, mode and corner (48 sessions), and sets the worst setup and hold
  slack against sign-off's figures of the same level, mode and corner, as
  a record, not a check. In release 1.3 all 48 sessions gave
  sign-off's figures to within 0.001 ps (run 032). Only the worst slacks
  were compared, not the path lists. A session reads the folder's
  timing views, netlists and SPEF, so a flat analysis of the unit, with
  the slice's netlist and SPEF in each of the four instances, was not part
  of the read-back; the own check ``flat`` times the unit so on the build's
  databases.
