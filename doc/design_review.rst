.. ===========================================================================
.. design_review.rst  Review findings on the plan and their fixes
.. ===========================================================================

=========================
Lilypad-TFU Design Review
=========================

1 Findings
==========

The Lilypad-TFU Implementation Plan was reviewed before any design work by
reviewers who had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show. The plan was fixed for each finding (R1 to R9). A second reading
of the plan and the requirements, with nothing run, gave the cases S1 to S3,
each of which held for the plan. The protocol models gave M1. The following
table gives each failing case, its severity, the fix and the test or run that
covers it. Runs are those of the testbench.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                                 | Severity | Fix                                      | Covered by                   |
+======+==============================================+==========+==========================================+==============================+
| R1   | A tag way of the 32x46 array has 23 bits,    | High     | Textures are limited to 2048 texels a    | Run ``desc_errors``          |
|      | but a 4096 x 4096 texture needs 27 with its  |          | side and 2^21 texels at level 0, and an  | (aliasing at the largest     |
|      | valid bit. Two tiles of one texture that     |          | illegal descriptor is refused with       | legal texture, refused       |
|      | differ only in the bits that do not fit      |          | ``DESC_ERROR``. The tag holds the        | descriptors)                 |
|      | share a set and a tag, and the second lookup |          | texture index, level bits 3:1 and tile   |                              |
|      | returns the texels of the first.             |          | bits 16:5. The valid bits are flops.     |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R2   | Descriptor 5 is rewritten from texture A to  | High     | A descriptor write holds the intake,     | Run ``registers`` (rewrite   |
|      | texture B. A hit of B on a tile that A left  |          | drains every slice past its tag stage,   | in traffic with the same     |
|      | cached returns the texels of A. Clearing the |          | clears the tags, writes the RAM and then | tiles cached)                |
|      | tags at the write is not enough, because     |          | acknowledges.                            |                              |
|      | hits in flight still carry the fields of A   |          |                                          |                              |
|      | and install its lines again.                 |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R3   | A tap misses tile T, and the tag of T is     | High     | The valid bits are flops and are cleared | Run ``core_reset`` (reset in |
|      | written into set 7 way 1. A core reset then  |          | with the LRU bits by the core reset.     | the cycle after a miss       |
|      | clears the queue and the slot, so the line   |          |                                          | allocation) and the          |
|      | of T is never written, yet a hit to T after  |          |                                          | four-state reset simulation  |
|      | the reset matches way 1. From a random start |          |                                          |                              |
|      | state the arrays give false hits, and        |          |                                          |                              |
|      | ``ret_valid`` and ``l2_req_valid`` are       |          |                                          |                              |
|      | unknown.                                     |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R4   | ``bvh_in`` has no ready. A core reset drops  | High     | The pass-through has no reset. Its valid | Run ``bvh``, and the         |
|      | the nodes in the two stages and every node   |          | flops are neither reset nor gated, and   | pass-through checker in      |
|      | presented during the reset. With each valid  |          | each stage's data flops are gated by the | every run                    |
|      | flop inside its own stage's gated group, one |          | valid of the stage before.               |                              |
|      | node leaves the stage-1 valid stuck high and |          |                                          |                              |
|      | stage 2 sends the node again every cycle.    |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R5   | Requests for slots 17 to 20 leave while the  | High     | Both sides of the L2 interface belong to | Run ``core_reset`` (requests |
|      | core reset passes the synchronizer. The      |          | the core reset, and the L2 drops its     | outstanding, fills in        |
|      | reset frees the slots, slot 17 is reused for |          | unanswered requests while ``core_rst_n`` | flight, a fill for a free    |
|      | line B, and the late fill of line A is       |          | is low. The unit ignores fills in reset  | slot)                        |
|      | written under B. The fill of B is then       |          | and drops and counts a fill for a slot   |                              |
|      | dropped.                                     |          | that is not outstanding.                 |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R6   | The LOD bias, status and counters sit on     | Medium   | These registers are in the core domain   | Run ``registers`` (bias      |
|      | ``reg_clk`` and are used in the core without |          | and are reached through the request and  | write in traffic), and the   |
|      | a synchronizer. A bias write from 0x0F to    |          | acknowledge handshake. A bias write      | sign-off crossing check      |
|      | 0x10 in traffic can be taken as 0x1F or      |          | applies to hits accepted after the       |                              |
|      | 0x00, and the counters cannot count core     |          | acknowledge.                             |                              |
|      | events.                                      |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R7   | With ready registered at both ends of a      | Medium   | The four slice interfaces carry valid    | Run ``backpressure``, with   |
|      | slice port, the top sees the one fill buffer |          | and data one way and a one-cycle credit  | assertions on every credit   |
|      | as free for two or three cycles after it     |          | the other. The sender counts the free    | count                        |
|      | fills. The fills of slots 5 and 9 go back to |          | entries of the receiver.                 |                              |
|      | back, slot 9 overwrites slot 5 in the        |          |                                          |                              |
|      | buffer, and the owner of slot 9 waits        |          |                                          |                              |
|      | forever. Misses and results lose beats the   |          |                                          |                              |
|      | same way.                                    |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R8   | A slice has about 940 signal pins, which fit | Medium   | The slice is about 96 x 130 um with the  | First placement and global   |
|      | only on M4 along its vertical pin edge and   |          | pin edge on the long side and a          | route of both levels (pin    |
|      | need 90 um at two tracks a pin. The first    |          | macro-free strip about 15 um wide along  | map, congestion map, layout  |
|      | outline had a 112 um edge with tag and queue |          | it. Spine RAMs stand on the spine's      | picture)                     |
|      | RAMs against it, leaving 56 to 78 um. Spine  |          | center line with at least 12 um free on  |                              |
|      | RAMs stood in front of the slice pins with   |          | both sides.                              |                              |
|      | M1 to M4 blocked.                            |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| R9   | The top holds about 5,100 flops, which take  | Low      | The plan uses 2,800 um2, and the         | First synthesis count and    |
|      | about 1,860 um2 as scan flops before any     |          | hold-buffer budget and the B0 whitespace | placed utilization of the    |
|      | logic. Its cells come near 2,800 um2 and not |          | are derived from it.                     | spine                        |
|      | the 1,800 um2 of the plan.                   |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S1   | The top could not tell when a slice had      | High     | An in-order clear token on the           | Run ``registers`` (rewrite   |
|      | drained past its tag stage, so a descriptor  |          | distribution bus, and a done pulse from  | with hits in the LOD and     |
|      | write could leave stale lines valid.         |          | each slice (Lilypad-TFU Interface        | addressing stages)           |
|      |                                              |          | Specification, Sections 8.3 and 12).     |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S2   | Two lookups of one ray that carry the same   | Medium   | The field is a tag that the sender keeps | Run ``misses`` (two lookups  |
|      | ray ID give results that cannot be told      |          | unique among outstanding hits (Interface | per ray, checked per tag)    |
|      | apart.                                       |          | Specification, Section 4.1, and the      |                              |
|      |                                              |          | Lilypad-TFU Integration Notes, Section   |                              |
|      |                                              |          | 3.1).                                    |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| S3   | A descriptor write that waits through a core | High     | Load flags, cleared by the core reset,   | Run ``desc_errors`` (command |
|      | reset resumes with the index and data        |          | and refusal of the command with          | held across a core reset)    |
|      | cleared and overwrites descriptor 0.         |          | ``DESC_ERROR`` when either is clear      |                              |
|      |                                              |          | (Interface Specification, Section 8.3).  |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| M1   | A stray fill sampled before, or at the edge  | High     | A fill is judged against the requests    | Run ``core_reset`` (stray    |
|      | of, the request transfer of its slot is      |          | accepted before its edge, so such a fill | fill in the cycle of the     |
|      | written into the slot, and the real fill     |          | is dropped and counted (Interface        | request and at its transfer) |
|      | is then dropped.                             |          | Specification, Section 10).              |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+

2 Checked and found sound
=========================

The review also worked the following through the plan and found no fault: the
in-order cache with tags updated ahead of the data, including two misses to
one set, the two-entry tag bypass against the read-to-write gap of the 1R1W
arrays, four different banks for every 2x2 footprint under wrap and clamp,
four credits per slice against a credit loop of about six cycles, the all-hit
trilinear rate at four filter channels, the two-cycle pass-through, the tag
loop at about 650 ps at SS, the unbuffered M6 crossings of the slices, the M6
track demand over the slices, the IR split, the SLVT and hold-buffer budgets,
the 8-bit bank address and the reorder entry width.

3 Review of the C0 top
======================

The C0 top (Implementation Plan, Section 13) was reviewed twice by
reviewers who had no part in it. The job was reviewed before it was
started (C1 to C5), and the plan's C0 section once more, by a reviewer who
had only the requirements and the plan (C6 to C14). The following table
gives each failing case, its severity, the fix and the run that covers it.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                                 | Severity | Fix                                      | Covered by                   |
+======+==============================================+==========+==========================================+==============================+
| C1   | A die-area goal of 73,080 um2 means a 65.4   | High     | The goal is at most 74,460 um2, a 70.7   | Run 028 (global route with   |
|      | um spine, which leaves 124 um2 for repair,   |          | um spine, and the width is judged by     | no overflow) and the         |
|      | and the 60 um spine of run 008 overflowed at |          | the vertical tracks at the row channel   | die_area_um2 goal            |
|      | the staging memories.                        |          | and by global routing.                   |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C2   | 5,170 um2 of cells came from a trial that    | High     | B0's 5,572.0 um2 is the bound, and the   | The cell_area_um2 goal and   |
|      | failed the 150 ps limit, while C0 must meet  |          | first C0 global route sets a tighter     | the cell accounting of run   |
|      | 110 ps and 10 ps of hold uncertainty.        |          | goal (5,450 um2).                        | 028                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C3   | The A0 grid leaves about 560 spaced slots    | High     | M8 straps 5.58 um apart for each net     | Run 028 (705 slots a slice,  |
|      | over an east slice, against 575 L2 and 577   |          | over the slices.                         | every port wire straight on  |
|      | pass-through wires.                          |          |                                          | one track) and sign-off      |
|      |                                              |          |                                          | transition                   |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C4   | Neither drop analysis counts the drop along  | High     | The pair at the middle row stays, each   | Plan Section 13.2 and the    |
|      | a slice's M5 strap between the top's stacks, |          | net's stacks stand 5.58 um apart, and    | top's ir check of C0         |
|      | 0.5 mV at 7.44 um against 0.32 mV left.      |          | the drop is added to the slice's figure. |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C5   | Putting the track writer into A0's route     | Medium   | C0 has its own floorplan, grid, hooks,   | The byte-for-byte rebuild of |
|      | changes A0's scripts and its top DEF, and a  |          | route settings and build folder. The     | A0 and B0 in the release run |
|      | committed timing check of the hand-off views |          | hand-off read-back is a record in the    | (run 029)                    |
|      | would be a home-made sign-off checker.       |          | release's run record.                    |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C6   | The port tracks were written after the       | High     | The routed repair now follows the port   | Run 028 (tfu_top-c0 slack    |
|      | routed repair, so the repair's hold and      |          | tracks, holds the port-track nets and    | and electrical)              |
|      | slew fixes were judged on wires that the     |          | their cells, and blocks the empty tracks |                              |
|      | stage then moved.                            |          | while it routes.                         |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C7   | The plan named no C0 sign-off configuration, | High     | ``tfu_top-c0`` includes the locked top   | Run 028 (the configuration's |
|      | and B0's move budget and frozen table do not |          | limits, takes the B0 constraints, and    | whole run)                   |
|      | apply to a new layout.                       |          | has no move budget or frozen table.      |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C8   | At a 5.58 um pitch the lowest VDD and the    | Medium   | One more strap of that net at each end   | Plan Section 13.2 and the    |
|      | highest VSS stack stand 4.35 um from the     |          | of the slice, outside the slot windows.  | top's ir check of C0         |
|      | slice's ends, and a strap end fed from one   |          |                                          |                              |
|      | side drops 0.69 mV, which takes the slice to |          |                                          |                              |
|      | 1.06%.                                       |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C9   | The 194 hit wires cross slice 0 without      | Medium   | The port tracks take ``hit_`` too (1,923 | Run 028 (sign-off transition |
|      | tracks once the cures are off, and their     |          | nets).                                   | and hold at the hit inputs)  |
|      | driver is the constraints' driving cell.     |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C10  | A routed hold target of 4 ps predicts about  | Medium   | The routed repair pads to 10 ps above    | Run 028 (sign-off hold)      |
|      | +0.2 ps at sign-off, and a first C0 layout   |          | the uncertainty.                         |                              |
|      | read -4.6 ps at the hit inputs.              |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C11  | The die goal leaves 8.2 um2 of room, and the | Medium   | The rounding and the memories' room are  | Plan Section 13.1 and the    |
|      | spine deduction assumes that the cures are   |          | stated, and C0's own area after the tree |                              |
|      | part of A0's area after the tree.            |          | is given beside the basis.               | die_area_um2 goal            |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C12  | A cell-area goal of B0's 5,572 um2 lets C0   | Low      | The goal is 5,450 um2, from the first    | The cell_area_um2 goal       |
|      | spend the 398 um2 of cures elsewhere.        |          | C0 global route.                         |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C13  | The planned fill tree cannot keep every net  | Low      | The tree's trial and the fan-out counts  | Run 028 (fill fan-out count) |
|      | under 70 um, since its trunk spans 133.9 um, |          | are recorded, and the plan gives the     |                              |
|      | and the fallback gives no figures.           |          | figures.                                 |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| C14  | The pin edges cited a section of the         | Low      | The citation names the specification     | Plan Section 13.3            |
|      | architecture that holds the memories.        |          | and Section 7.                           |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+

The second review also worked the spine macros (4,516.7 um2), the spine
width and die area, the vertical tracks at the row channel (62%, and 74%
with the lower memory's read data), the slot count (704 to 705 at any M6
offset), the pair at 63.87 and 65.73 um in both rows (133.92 um is 24
periods), the drops between stacks, the pin counts against the slots, the
fill tree's span and the IR split, and found them sound.

4 Review of the D0 slice
========================

The D0 change was reviewed before its job was written, by a reviewer who
read the requirements, the plan (Sections 2, 7, 8, 10 and 13), runs 020,
028 and 029, the sign-off configurations and the draft of the job. Its
findings D1 to D5 and their fixes are given in the following table. Plan
Section 14 itself had no review: it landed with its goals and the D0
layouts in one commit after the first D0 sign-off, and its goals were
written after the global-route trials and two D0 layouts. Row D6 lists
that miss.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                                 | Severity | Fix                                      | Covered by                   |
+======+==============================================+==========+==========================================+==============================+
| D1   | C0 launches each slice branch 240 ps ahead   | High     | The slice's mean register arrival at SS  | Plan Section 14.4, sign-off's|
|      | of its registers. A tree one level shorter   |          | and FF stays within a tolerance derived  | clock arrival figures of     |
|      | moves the slice's registers about 20 ps,     |          | from C0's flat margins, and the flat     | ``tfu_slice-d0`` and the     |
|      | which takes C0's 65.0 ps flat spread to      |          | timing and skew checks judge the D0 top. | flat own checks of D0        |
|      | about 92 ps and eats the +1.6 ps of flat     |          |                                          | (run 030)                    |
|      | hold at FF, and neither level's sign-off     |          |                                          |                              |
|      | sees it.                                     |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| D2   | Power goals fixed before any breakdown had   | High     | The slice goal is 69.1 mW less the       | Plan Sections 14.1 and 14.3, |
|      | no basis. The buffers that layout adds carry |          | estimated savings of the levers kept. It | the power_mw goals of both   |
|      | about 1 mW, so a 7 mW cut had to come from   |          | was set before the first D0 sign-off,    | D0 configurations            |
|      | the clock tree and flops with no figure.     |          | not before the first layout as asked.    |                              |
|      |                                              |          | The top goal is C0's own 31.5 mW plus    |                              |
|      |                                              |          | four slices.                             |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| D3   | The read-back compared one sign-off figure   | Medium   | Each mode and corner is compared with    | Runs 031 and 032 (the        |
|      | per corner with each mode, and the hold gap  |          | sign-off's own figure for that mode, and | read-back record of release  |
|      | followed the mode (6.6 to 9.0 ps in shift    |          | the hand-off constraints are checked     | 1.3)                         |
|      | mode at SS, with one SPEF for both).         |          | against those that sign-off timed. The   |                              |
|      |                                              |          | folders carry sign-off's SPEF.           |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| D4   | B0 is a script on A0's routed database, so   | Medium   | The estimate is calibrated on A0's tree  | Plan Section 14.2            |
|      | it has no placement, tree or global-route    |          | and global-route databases against       |                              |
|      | database of its own to calibrate on.         |          | 69.09 mW, and on B0's final database     |                              |
|      |                                              |          | against 69.11 mW.                        |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| D5   | C0's stacks add about 0.045% of drop along   | Medium   | ``tfu_slice-d0`` bounds ir_drop_pct at   | The goal on ir_drop_pct of   |
|      | a slice's M5 straps, so a slice at 0.98%     |          | 0.955%. Sign-off refuses a second value  | ``tfu_slice-d0``             |
|      | passes its own sign-off and reads about      |          | for a locked limit under [limits], so    |                              |
|      | 1.02% under C0.                              |          | the bar stands as a goal on the figure.  |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| D6   | Plan Section 14 and its goals were not       | Miss     | None for D0. For E0, the plan section,   | Listed as a miss             |
|      | reviewed before the D0 layouts, and landed   |          | its own review (Section 6) and the goals |                              |
|      | in one commit after the first D0 sign-off.   |          | land ahead of the first ECO run.         |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+

5 Review of the E0 job
======================

The E0 change was reviewed before its job was written, by a reviewer who
read the requirements, the plan (Sections 8.3, 8.4, 13 and 14), runs 030
and 032, the sign-off configurations, the memory wrappers and models, and
the draft of the job. The findings E1 to E4 and their fixes are given in
the following table.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                                 | Severity | Fix                                      | Covered by                   |
+======+==============================================+==========+==========================================+==============================+
| E1   | The design's clock gate holds ICGx1, which   | High     | The patch has its own wrapper with       | Plan Section 15.3, the       |
|      | gives about 357 ps of transition into a      |          | ICGx8DC (40.6 ps at SS), and each        | transition and gating checks |
|      | memory clock pin's 25 fF at SS. Behind D0's  |          | enable's slack is given at the gate's    | of both E0 sign-offs, and    |
|      | leaf the memory clock would come 161 ps      |          | enable pin with its own setup and clock. | ``check_memory_clock``       |
|      | later at SS and 68 ps at FF, and the 828     |          |                                          |                              |
|      | slice and 666 top memory inputs fail hold.   |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| E2   | D0's clock-tree stage roots one memory       | Medium   | The fallback has a memory-branch stage   | The byte-for-byte rebuild of |
|      | branch on the memories' shared clock net,    |          | of its own, the shared stage scripts     | A0 to D0 in release 1.4      |
|      | which the patched netlist no longer has, and |          | stay as they are, and the slice's mean   | (Plan Section 15.9)          |
|      | a new layout moves the slice's registers     |          | register arrival is held to Section      |                              |
|      | against C0's 240 ps lead.                    |          | 14.4.                                    |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| E3   | The memories' 47.68 mW hold 1.55 mW of       | Medium   | Each pin saves 2.870 mW times its        | Plan Sections 15.2, 15.7 and |
|      | leakage and 0.17 mW of switching. A saving   |          | disabled share, and the per-memory       | 15.8, and the E0 run record  |
|      | of 47.68 / 16 mW a pin overstates it by      |          | comparison uses internal power alone.    |                              |
|      | 1.3 mW, and a 5% check on each memory's      |          |                                          |                              |
|      | total trips on its leakage.                  |          |                                          |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| E4   | Sign-off's skew and latency count only a     | Medium   | ``check_memory_clock`` measures each     | E0's own checks              |
|      | level's registers, so a gate that moves a    |          | memory clock pin at SS and FF from the   |                              |
|      | bank's clock 10 ps later at FF passes every  |          | sign-off extraction of D0, C0 and E0 and |                              |
|      | named check.                                 |          | judges it against its window.            |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+

6 Review of the E0 plan section
===============================

The E0 section of the plan (Implementation Plan, Section 15) was reviewed
once before the first E0 ECO run, by a reviewer who read only the
requirements and that section and checked the gate cells against the kit's
Liberty. Its findings and the fixes made to the section are given in the
following table.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                                 | Severity | Fix                                      | Covered by                   |
+======+==============================================+==========+==========================================+==============================+
| P1   | The saving of 33.7 mW a slice exceeds the    | Medium   | Sections 15.2 and 15.8 say that the      | Plan Section 15.2, the E0    |
|      | specification's whole power of the 12        |          | savings and goals rest on the memories'  | run record's per-memory      |
|      | memories (10.4 mW), because the memories'    |          | typical-only Liberty and are estimates,  | comparison (Section 15.7)    |
|      | Liberty gives every one the same 1.345 pJ an |          | and give about 7.8 mW when scaled to the |                              |
|      | edge, and the plan did not mark it.          |          | specification's figures.                 |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| P2   | The estimate put a tag write enable at       | Medium   | The enable cells stand beside the parity | The setup check of           |
|      | -0.8 ps at the memory pin, before the enable |          | register, so the loop's net gains two    | ``tfu_slice-e0``             |
|      | cells' wire, on the tag loop.                |          | pin loads. A second attempt enables both |                              |
|      |                                              |          | write gates from ``s3_lookup_q`` alone.  |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| P3   | Nothing showed that the tag write clock is   | Medium   | A proof of the patched tag stage by      | ``make                       |
|      | enabled in every cycle with a write, since   |          | induction shows that every write falls   | check_tag_write_clock`` and  |
|      | the wrapper proof leaves that enable free.   |          | on an enabled write clock edge, and a    | its reject step, and the     |
|      |                                              |          | copy with a wrong enable fails it.       | bench on the patched RTL     |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| P4   | The wrapper proof had no failing run on a    | Low      | ``make check_memory_gates_reject`` runs  | That target                  |
|      | bad input.                                   |          | the proof on a copy whose write gate     |                              |
|      |                                              |          | takes the read enable, and must fail.    |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| P5   | A fallback slice layout moves every cell     | Low      | The fallback has a configuration of its  | Plan Section 15.9            |
|      | against the 594-cell goal, and its new tree  |          | own without the move budget and the      |                              |
|      | voids the arrival windows.                   |          | frozen table, and its windows are        |                              |
|      |                                              |          | derived again from its tree stage.       |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+
| P6   | The top's breakdown counts 39,042 cells and  | Low      | The breakdown's logic count holds the    | Plan Section 15.1            |
|      | the move budget 39,038.                      |          | four slice instances, which the section  |                              |
|      |                                              |          | now says.                                |                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------+

The review also worked the move budgets, the top's own 31.45 mW, the
2.870 mW a pin, every saving row and both totals, the enabled shares
against each other, the gate table against the Liberty, the 35 to 58 ps
miss of an enable taken from the tag loop, the 67 gates, the directions of
the arrival windows, the function argument with two gated clocks on a
register file, scan shift, and the power goals, and found them sound.
