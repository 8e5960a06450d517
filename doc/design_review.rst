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
