.. ===========================================================================
.. plan.rst  Implementation plan of the texture unit
.. ===========================================================================

================================
Lilypad-TFU Implementation Plan
================================

1 Design
========

Lilypad-TFU is the texture level-of-detail and filter unit of a ray-tracing
GPU that carries 40 of them, one per pair of shader arrays. It takes ray hits
from the traversal unit, derives the level of detail from each hit's ray cone,
reads the 2x2 texel footprint of one or two mip levels through a small texture
cache and returns one bilinear or trilinear RGBA result per hit. Ray hits are
incoherent and come without pixel quads, which is why the level of detail
comes from the cone and not from screen derivatives.

The design is one top level, ``tfu_top``, holding four copies of one hardened
partition, ``tfu_slice``, and the logic they share. A hit enters at the west
edge, its texture descriptor is read at the top and the hit is sent to a slice
with a free credit. The slice computes the level of detail, forms the
footprint addresses, looks the tiles up in its tags, queues the taps in order,
reads four texels per tap from its banks and filters them. Misses leave
through one L2 request port at the east edge, and fills return there, are
staged at the top and are forwarded to the slice that asked. Results leave at
the north edge. A 576-bit BVH node bus passes from east to west through two
register stages of the top.

The ports, formats, arithmetic and register map are given in the Lilypad-TFU
Interface Specification. The main figures of the design are listed below.
The specification estimated about 24,000 cells a slice, 13,000 for the top's
own logic and 109,000 in the unit. The counts below are those of the base
database (run 021). Synthesized cells match the estimate for the unit, and
placement adds 45% (Section 7.6).

=============================  ======================================
Item                           Value
=============================  ======================================
Kit and corner                 ASAP7, SS, 0.63 V, 100 C, 5% OCV
Core clock                     1.067 GHz (0.937 ns)
Levels                         ``tfu_top`` and four ``tfu_slice``
Cells per slice                22,248 synthesized, 29,339 placed
Cells of the top logic         18,769 synthesized, 39,308 placed
Cells in the unit              107,761 synthesized, 156,664 placed
Macros                         51 (12 per slice, 3 at the top)
Die                            291.924 x 263.520 um
Sustained rate                 one trilinear hit per cycle in cached tiles
=============================  ======================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The unit has two clock domains. ``core_clk`` runs all ports except the
register port, and ``reg_clk`` runs the register port logic only. The two
clocks are asynchronous, and the only paths between them are the register
handshake of Section 5.6 and the register reset of Section 2.3.

The following table gives the clocks in each mode.

============  ============  ============  ==========================================
Clock         func          shift         Loads
============  ============  ============  ==========================================
core_clk      0.937 ns      10.0 ns       Both levels, all but the register port
reg_clk       5.0 ns        10.0 ns       Register port side of the top
============  ============  ============  ==========================================

Skew within a domain is held under 100 ps and the clock transition under
60 ps. Clock gates are instances of ``tfu_clock_gate`` and stand on the
pass-through stages, the wide pipeline register groups, the slice fill buffer
and the fill forwarding register. Their test enable is driven by ``scan_en``
so that gated flops shift in scan mode.

2.2 Core reset
--------------

``core_rst_n`` is synchronized once at the top and then distributed as a
synchronous reset. All core logic leaves reset after the same edge, because
the top and the slices reach it through the same number of register stages.
The stages are listed in the following table.

=====  ==================================  ======================================
Stage  Register                            Drives
=====  ==================================  ======================================
1      ``tfu_sync`` first flop (top)       second flop
2      ``tfu_sync`` second flop (top)      distribution flop
3      distribution flop (top)             the four slice ``core_rst_n`` ports
                                           and the top's local flop
4      ``rst_q`` in each slice, and the    all slice logic, all top core logic
       top's local flop
=====  ==================================  ======================================

The synchronizer flops carry no reset. With edge 1 the first edge at which
``core_rst_n`` is sampled high, the core logic leaves reset after edge 4, as
the Lilypad-TFU Interface Specification, Section 2.3 requires. Stage 3 drives
four slice ports across the spine and stage 4 sits inside each slice, so that
the long wire is a register-to-register path and the slice port is registered
like the others.

A core reset alone clears the core pipelines, the credit counters, the
staging slots, the reorder queues, the tag valid and LRU bits and the
registers of the core domain. The descriptor RAM keeps its contents. The
register port keeps its state, and an access that needs the core waits until
the core leaves reset. The pass-through has no reset.

2.3 Register reset
------------------

``reg_rst_n`` is synchronized by one ``tfu_sync`` in ``reg_clk`` for the port
side of the handshake and by a second ``tfu_sync`` in ``core_clk`` for the core
side. A register reset alone abandons an access in progress on both sides of
the crossing and leaves the core running.

2.4 Minimum reset lengths
-------------------------

The minimum reset lengths of the Lilypad-TFU Interface Specification,
Section 2.2 are derived here.

An asynchronous low level can be missed at the first edge that samples it,
when that flop resolves to the old value. It then takes two synchronizer
stages, the distribution stage and the local stage before the core logic is in
reset, and one more edge before the registered outputs (``hit_ready``,
``l2_req_valid``, ``ret_valid``) are low. That is six edges from the fall of
``core_rst_n``. The pulse must outlast this entry. Otherwise the L2, which holds
``l2_req_ready`` low only while ``core_rst_n`` is low, could accept a request
that the unit still offers from before the reset and then answer it into a
slot that the reset has freed and reused (design review R5). Eight cycles
leave two cycles of margin in which the outputs are low and the core logic is
held in reset.

The register reset reaches the port side through a two-stage synchronizer in
``reg_clk``. A lost edge, the two stages and one reset edge make four cycles
of ``reg_clk``. Its core side has the same six-edge entry as the core reset, so
it needs eight cycles of ``core_clk``. At the functional clocks the four
``reg_clk`` cycles (20 ns) already cover the eight ``core_clk`` cycles
(7.5 ns). The second figure matters only when ``reg_clk`` runs faster than
half the core clock frequency.

2.5 Modes and scan
------------------

The unit has two modes. In ``func`` mode ``scan_en`` is 0. In ``shift`` mode
``scan_en`` is held at 1 and both clocks run at 10.0 ns. All functional
registers use synchronous reset because no ASAP7 scan flop has an
asynchronous reset. Datapath registers have no reset.

Each slice has eight chains on ``core_clk`` (``scan_in[7:0]``). The top has
nine. Chains 0 to 7 run on ``core_clk`` and pass through the chain of the same
number in each of the four slices, in the order slice 0, 1, 3 and 2, which
keeps the links between the slices' scan pins along the spine. The top's own
flops of each chain follow slice 2. Chain 8 holds the ``reg_clk`` flops. No
chain mixes clocks, and no chain ends on the first stage of a synchronizer.
The chains are stitched by location after the first global placement, and
``scan_out`` is tied low until then.

3 Memories
==========

The design holds 51 macros of the ASAP7 fake memory set. All have
typical-only timing views, a clock-to-output of 218 ps and 50 ps of setup and
hold at their inputs. Each macro type has one wrapper in the RTL, and each
macro output is registered before any logic. The macros are listed in the
following table.

=============  =====================  ====================  ============  ==========  =========  =====
Use            Macro                  Wrapper               Size (um)     Ports       Placement  Count
=============  =====================  ====================  ============  ==========  =========  =====
Texel banks    ``fakeram7_256x32``    ``tfu_ram_256x32``    8.36 x 42.0   1RW         8 a slice  32
Tags           ``fakeregfile_32x46``  ``tfu_rf_32x46``      6.08 x 16.8   1R1W, mask  2 a slice  8
Reorder queue  ``fakeregfile_64x64``  ``tfu_rf_64x64``      8.36 x 28.0   1R1W, mask  2 a slice  8
Descriptors    ``fakeram_256x128``    ``tfu_ram_256x128``   16.72 x 84.0  1RW         top        1
Fill staging   ``fakeram7_64x256``    ``tfu_ram_64x256``    33.25 x 46.8  1RW         top        2
=============  =====================  ====================  ============  ==========  =========  =====

The tags use the 1R1W register file because the tag loop of Section 4.4
reads the set of one lookup in the same cycle as it writes the tag of an
earlier one. A single-port array would need two cycles per lookup. The
reorder queue is 1R1W for the same reason, since the tail writes while the
head reads.

The project keeps a behavioral model of each macro (in ``macros/``),
because the kit's models are missing or have other ports. The models keep two
properties of the macros that the RTL must respect. A read of the word being
written returns the old word. An output after a cycle without enable is
unknown, so read data must be taken in the cycle after its read.

4 Slice pipeline
================

4.1 Overview
------------

A slice accepts at most one hit per cycle. The hit passes an intake FIFO, the
level-of-detail pipeline, the addressing stage, the tag stage, the reorder
queue, the texel banks and the filter, and its result leaves through an output
FIFO. All slice ports are registered inside the slice. The units of the
slice and their modules are listed in the following table.

=======================  ============================  ===================================
Unit                     Module                        Content
=======================  ============================  ===================================
Slice top                ``tfu_slice``                 port registers, ``rst_q``
Intake                   ``tfu_slice``                 4-entry FIFO, ``dist_credit``
LOD and addressing       ``tfu_slice_front``           LOD pipeline, footprint, lookups
Tags                     ``tfu_slice``                 2 tag arrays, valid and LRU flops,
                                                       bypass, compare, allocation
Miss path                ``tfu_slice``                 miss sender with 4 credits
Reorder queue            ``tfu_slice``                 2 x ``tfu_rf_64x64``
Texel cache              ``tfu_slice``                 8 banks, fill buffer, crossbar
Filter                   ``tfu_filter``                lerps and level blend
Output                   ``tfu_slice``                 output FIFO, ``tex`` sender
=======================  ============================  ===================================

Units inside a module may be split into submodules whose names start with
``tfu_``. Between the front and the tag stage, and between the queue and the
filter, the handshake is valid and ready.

4.2 Level of detail
-------------------

The cone width at the hit is the cone width at the origin plus distance times
spread. The level of detail is its log2, plus the triangle term, plus half the
log2 of the level-0 texture area, minus the log2 of the hit cosine, plus the
sum of the per-hit, descriptor and register biases. It is clamped to the mip
range and split into a level and an 8-bit fraction. The arithmetic is given
bit for bit in the Lilypad-TFU Interface Specification, Section 5. The log2 is
a leading-one detector and a 64-entry table, and the unit is pipelined over
about five stages. A fraction of 0 gives one bilinear tap, and any other
fraction two taps (levels L and L+1).

4.3 Addressing
--------------

For each tap the texel coordinates at the level are formed, wrap or clamp is
applied and the footprint's tiles are found (Interface Specification,
Section 6). The tile index at level L is
t = ((y >> 2) << tw) | (x >> 2), which has 17 bits for a legal descriptor.
Each distinct tile of the footprint is one lookup, issued in the order
(x0, y0), (x1, y0), (x0, y1), (x1, y1) with repeats skipped. A footprint
within one tile takes one cycle, and one that crosses tile edges up to four.
The level-L tap of a two-tap hit is issued before the level-L+1 tap.

A lookup carries the fields below. Bank k is numbered {x & 1, y & 1}, and the
mip parity (level bit 0) selects four of the eight banks.

==================  =====  ===================================================
Field               Bits   Content
==================  =====  ===================================================
``lk_parity``       1      level bit 0
``lk_set``          5      t[4:0]
``lk_tag``          23     texture index [7:0], level [3:1], t[16:5]
``lk_line``         48     line address (Interface Specification, Section 6.2)
``lk_index``        2      number of the lookup within its tap
``lk_last``         1      last lookup of the tap
``lk_word``         8      word of each bank's texel within its line
``lk_bank_lookup``  8      lookup whose line holds each bank's texel
crossbar controls   4      x0 & 1, y0 & 1, x1 == x0, y1 == y0
weights             24     fx, fy and the LOD fraction
``lk_kind``         2      single tap, first tap (L) or second tap (L+1)
``lk_ray``          32     ray tag
==================  =====  ===================================================

The 23-bit tag is enough because a legal texture has at most 2^21 texels at
level 0, which is 2^17 tiles. Five tile bits form the set and twelve go into
the tag. Levels 0 to 11 are split by parity, so three level bits remain.

4.4 Tags
--------

Each mip parity has one tag array of 32 sets and two ways, 23 bits a way,
with 64 valid flops and 32 LRU flops beside it. The tag stage takes one lookup
per cycle in three steps, shown in the following table.

=====  =====================================================================
Cycle  Step
=====  =====================================================================
T0     The set address is applied to the array of the lookup's parity.
T1     The array output is registered.
T2     The registered tags, overridden by the bypass, are compared. The way
       or the LRU victim is chosen, the LRU bit is updated, a miss writes the
       new tag through the write mask and sets its valid bit, and the tap is
       allocated in the reorder queue.
=====  =====================================================================

T2 is a one-cycle loop, so that lookups to one set in consecutive cycles see
each valid and LRU update. A tag written in T2 of lookup n is in the array
only after that cycle. Lookup n+1 read its set one cycle before the write, and
lookup n+2 reads at the edge of the write and gets the old word. A two-entry
bypass therefore holds the last two tag writes with their parity, set and way,
and overrides the registered read data for a matching parity and set. Lookup
n+3 reads the new tag from the array.

A miss allocates at once. The new tag is written, the lookup becomes the fill
owner of that way, and its line address enters the miss sender. Two ways are
enough for one tap, because at most two of its tiles fall into one set
(vertical neighbours when tw >= 5), and the LRU update after the first makes
the second choose the other way.

4.5 Reorder queue
-----------------

The queue has 64 entries of up to 128 bits in two ``tfu_rf_64x64`` side by
side. It is strictly in order. One entry holds one tap, and the queue stalls
the tag stage when it is full. The planned entry is listed in the following
table.

====================  =====  ===============================================
Field                 Bits   Use
====================  =====  ===============================================
Bank addresses        32     {set, way, word} for each of the four banks
Bank lookup numbers   8      which lookup of the tap each bank reads
Fill-owner flags      4      one per lookup of the tap
Parity                1      bank group
Crossbar controls     4      x0 & 1, y0 & 1, same x, same y
fx, fy                16     bilinear weights
LOD fraction          8      level blend weight
Tap kind              2      single, first or second tap
Ray tag               32     returned with the result
Total                 107    21 bits spare
====================  =====  ===============================================

4.6 Texel cache
---------------

The eight banks hold 128 lines of 64 bytes (8 KB). A bank is chosen by the
mip parity and the x and y parity of the texel, so that any 2x2 footprint of
one level reads four different banks in one cycle. A bank address is
{set, way, word}, 8 bits. When a footprint collapses under clamp or a
one-texel level (same x or same y), the unused bank still gets a valid
address and the crossbar copies the texel.

A line is written into the banks when the tap that owns it reaches the queue
head. The head then waits four cycles while the fill buffer writes word w of
each of the four banks of its parity in cycle w. Bank {xp, yp} receives texel
(xp + 2 (w & 1), yp + 2 (w >> 1)) of the tile. All older taps have read the
victim line by then, and any younger tap that hit the new tag reads after
the write. Fills reach the slice in the order of its misses, so the one fill
buffer always holds the line of the oldest owner still waiting. ``fill_credit``
pulses after the last bank write.

At the head, the four bank outputs are registered and then routed to
texel00, texel10, texel01 and texel11 of the filter by the crossbar controls
of the entry.

4.7 Filter
----------

The filter expands each 8-bit channel to 16 bits, forms the two horizontal
lerps and the vertical lerp of each channel, and blends the two taps of a
trilinear hit by the LOD fraction (Interface Specification, Section 7). It
keeps the level-L value of a two-tap hit until the level-L+1 tap arrives.
Results leave in hit order through the output FIFO.

The filter width is the parameter ``FILTER_CHANNELS``. At 4 a tap takes one
cycle, and at 2 or 3 it takes two. The value is planned at 4, and 2 to 4 are
accepted. It is set after the first synthesis to the value whose placed cell
count is nearest 24,000 a slice. Note that at 2 the filter of each slice is
busy every cycle at the full trilinear rate (Section 6.3), so any tile
crossing or fill write then costs throughput.

4.8 Clear token
---------------

A descriptor write must not leave lines of the old texture valid in any slice.
The top sends a clear token on the distribution bus (``dist_clear``) behind
every hit sent before it. The token passes the intake FIFO and the front in
order and alone. When it reaches T2 of the tag stage it clears the valid bits,
the LRU bits and the bypass of both parities, and ``dist_clear_done`` pulses
once from a register. Taps already in the queue still read the lines they were
given, because a later miss replaces a line only when its owner reaches the
head, after all older taps.

5 Top level
===========

5.1 Intake
----------

The hit register takes ``hit_data`` and feeds the read address of the
descriptor RAM, which is read every cycle. The RAM output is registered, the
bias sum (per-hit, descriptor and ``LOD_BIAS``, s6.4) is formed and the
256-bit slice hit word is built (Interface Specification, Section 12.1).
The ``LOD_BIAS`` value is taken with the hit when it is accepted, so a bias
write never reaches a hit accepted before it. ``hit_ready`` rises only when
the first intake stage is free at the next edge, which keeps the rate at one
hit per cycle without a skid entry. A register access to the descriptor RAM takes one cycle from
the intake.

5.2 Distribution
----------------

The hit word goes out on one registered broadcast bus (``dist_data``) with a
valid for each slice. The top keeps a credit counter for each slice, set to 4
by reset, and picks round-robin among the slices with credit. Results of
different slices may return in any order, and the ray tag identifies them.

5.3 Miss arbiter and staging
----------------------------

Each slice's misses enter a 4-entry miss FIFO at the top, whose entry is
returned to the slice as ``miss_credit`` when it leaves. A round-robin arbiter
sends at most one miss a cycle to the L2, and only when a staging slot is
free.
``l2_req_id`` is the slot number. The 64 slots hold one line each in the two
``tfu_ram_64x256`` (bits 255:0 in the first, 511:256 in the second). A slot
table records the slice of each slot and whether it is outstanding or filled,
and a list for each slice keeps that slice's slots in request order.

Fills may return in any order and are written to their slot. A fill write
wins over a staging read, which is retried in the next cycle. A fill for a
slot that is not outstanding, including a second fill for one slot, is dropped
and counted in ``FILL_DROP_COUNT``. Fills are ignored while the core logic is
in reset.

5.4 Fill forwarding
-------------------

A slice receives the fill of its oldest outstanding slot once that fill has
arrived and the top holds the slice's fill credit (1 after reset). The staging
read output is registered, and the forwarding register, which is clock gated,
drives one 512-bit ``fill_data`` bus to all four slices with a ``fill_valid``
for each. The slot is freed when its line is read out. The slice returns the
credit after its last bank write.

5.5 Return
----------

Each slice's results enter a 4-entry return FIFO at the top, which returns
``tex_credit`` when an entry leaves. A round-robin arbiter with a skid register
drives ``ret_valid`` and ``ret_data`` at one result per cycle.

5.6 Register block
------------------

The port side runs on ``reg_clk`` and passes each access into the core
domain by a four-phase request and acknowledge through two ``tfu_sync``. The
address, write flag and write data are held stable while the request is high,
and the read data while the acknowledge is high, so these buses cross without
synchronizers. The port side raises no new request while the synchronized
acknowledge is still high.

The registers (Interface Specification, Section 8.2), the load flags and the
descriptor command logic are in the core domain. A descriptor write command
is refused with ``DESC_ERROR`` when the index or the data have not been loaded
since the last core reset, or when the descriptor is illegal. An accepted
command holds the intake, sends a clear token to each slice (each needs a
credit), waits for all four ``dist_clear_done`` pulses, writes the RAM, then
acknowledges and opens the intake.

5.7 Pass-through
----------------

``bvh_in`` is captured in stage 1, moved to stage 2 in the next cycle and
driven to ``bvh_out`` from stage 2, which gives two cycles of latency. The two
valid flops are neither reset nor gated and follow ``bvh_in_valid``. The 576
data flops of each stage are clock gated by the valid of the stage before, so
an idle bus costs no data flop clock power.

6 Credits and buffer sizing
===========================

6.1 Credit loop
---------------

Each slice interface carries a valid and its data one way and a one-cycle
credit pulse the other, with a register at both ends. The sender may send
while its count of free receiver entries is above zero. The loop of the
distribution credit is shown in the following table. The miss and return
loops have the same length.

====  ===============================================================
Edge  Event
====  ===============================================================
0     Top decrements the counter and launches ``dist_valid``
1     Slice input register captures the hit
2     Hit written into the intake FIFO
3     Front takes the hit, ``dist_credit`` launched
4     Top input register captures the credit
5     Counter incremented
6     A hit using the returned credit can be launched
====  ===============================================================

The loop is about six cycles. With 4 credits a slice can take 4 hits in six
cycles (0.67 a cycle), and four slices 2.7 a cycle.

6.2 Buffer sizes
----------------

The sizes follow from the loop and from the rate that each interface must
carry. The results are listed in the following table.

===================  =======  ======================  ===========================
Buffer               Entries  Rate needed             Rate at its credits
===================  =======  ======================  ===========================
Slice intake FIFO    4        0.25 hit a cycle        0.67 hit a cycle
Top return FIFO      4        0.25 result a cycle     0.67 result a cycle
Top miss FIFO        4        0.25 miss a cycle       0.67 miss a cycle
Slice fill buffer    1        one line at the head    one line in about 10 cycles
===================  =======  ======================  ===========================

The intake rate of one hit per cycle spread over four slices needs 0.25 a
cycle from each. Four credits give more than twice that, so that the intake
keeps its rate while one slice is stalled on a fill. This holds while the
other three slices' filters carry the load, which at 2 or 3 channels is true
for bilinear hits only. The miss FIFO covers the
loop at a slice's quarter share of the one L2 request per cycle. A slice can
produce misses faster, but then the L2 port, the 64 slots and the fill path
set the rate.

One fill buffer serves a slice because fills are consumed in order at the
queue head. The fill loop is the forwarding register, the slice input
register, the buffer, four bank writes, ``fill_credit`` and its capture and
count at the top, about ten cycles for one line. A second buffer would hide
only the credit return between two lines that are both staged already, at the
cost of 512 flops a slice, and is the first change to make if the miss runs
show the fill loop as the limit.

6.3 All-hit trilinear rate
--------------------------

The unit must sustain one trilinear hit per cycle when taps hit and stay
within a tile. The following table gives the load and capacity of each unit at
that rate. Units of a slice are given for one slice.

=======================  ==================  ====================================
Unit                     Load                Capacity
=======================  ==================  ====================================
Intake at the top        1 hit/cycle         1 hit/cycle
Distribution             0.25 hit/cycle      0.67 hit/cycle (credits)
LOD                      0.25 hit/cycle      1 hit/cycle
Addressing and tags      0.5 lookup/cycle    1 lookup/cycle
Queue head and banks     0.5 tap/cycle       1 tap/cycle
Filter, 4 channels       0.5 tap/cycle       1 tap/cycle
Filter, 2 channels       0.5 tap/cycle       0.5 tap/cycle
Return port              1 result/cycle      1 result/cycle
=======================  ==================  ====================================

A slice receives one hit every four cycles on average. A trilinear hit in
cached tiles has two taps of one lookup each, so the slice needs one tap every
two cycles at the tag stage, the banks and the filter. At ``FILTER_CHANNELS``
4 the filter is busy half the time. The intake and the return port are the
only units at their limit. The workload run must return at least 995 results
per 1,000 cycles in its measured window.

A bilinear hit whose footprint covers four cached tiles needs four lookups, so
a slice's tag stage then runs at its capacity of one lookup per cycle. The
tiles run must return at least 995 results per 1,000 cycles for such hits,
with no L2 request.

7 Floorplan
===========

7.1 Arrangement
---------------

The die is a rectangle of four slices in a 2x2 arrangement with a vertical
spine for the top's logic between the west and east columns. Slice 0 is
north-west, 1 north-east, 2 south-west and 3 south-east. West slices are
placed R0 and east slices MY, so that the pin edges of all slices face the
spine. The two rows are separated by a plain channel of 4.32 um (16 rows of
0.27 um).

7.2 Slice outline
-----------------

The slice is sized from its content at 52% utilization, counting macros and
cells together. The cells are those of the first synthesis at two filter
channels (run 004), and the height is fixed by the pin edge below. The
derivation is given in the following table.

=====================  =============  =============================================
Item                   Value          Derivation
=====================  =============  =============================================
Texel banks            2,809 um2      8 x 8.36 x 42.0
Tag arrays             204 um2        2 x 6.08 x 16.8
Queue arrays           468 um2        2 x 8.36 x 28.0
Macros                 3,481 um2
Cells                  3,655 um2      22,260 cells of the first synthesis
Core at 52%            13,725 um2     (3,481 + 3,655) / 0.52
Height                 129.600 um     60 x 2.16, the common step of rows and M4
Width                  105.948 um     13,725 / 129.6 = 105.900, up to 1,962 sites
Outline                13,730.9 um2   105.948 x 129.600
=====================  =============  =============================================

The outline is taller than wide because of the pins. A slice can route only to
M5, and its signal pins stand on M4, the horizontal layer below, along the
vertical pin edge. The pin count, per interface of the Lilypad-TFU Interface
Specification, Section 12, is shown in the following table.

=============================  ====
Interface                      Pins
=============================  ====
``dist_`` (256 data + 4)       260
``fill_`` (512 data + 2)       514
``miss_`` (48 data + 2)        50
``tex_`` (96 data + 2)         98
``scan_``                      17
``core_clk``, ``core_rst_n``   2
Total                          941
=============================  ====

At two M4 tracks (0.048 um pitch) a pin, 941 pins need 90.3 um of the 130 um
edge. The pin edge is kept free of macros in a strip about 15 um wide that
holds the port registers.

7.3 Slice macro placement
-------------------------

The eight banks stand in facing pairs, a bank in MY opposite a bank in R0
across a short channel, so that the pin edge of each bank faces logic. Four
banks are flush with the north edge and four with the south edge. This leaves
a horizontal logic band of 130 - 2 x 42 = 46 um between them that reaches from
the pin strip to the filter, which is needed because the macros block M1 to M4
and the slice routes only to M5. The filter sits in that band between the
north and south banks. The LOD and addressing logic, the tag arrays and the
queue arrays lie between the pin strip and the banks. Each macro keeps a halo
for its M4 pins and for hold buffers.

7.4 Spine and die
-----------------

The spine holds the top's macros and cells at about 50% utilization over the
die height. A first spine of 60 um, sized from the estimate of 2,800 um2 of
top cells, overflowed global routing at the staging memories (run 008),
because the top's cells after the clock tree took twice that. The die
follows from the slices, the spine and the channel between the slice rows.
The derivation is given in the following table.

=====================  ================  ============================================
Item                   Value             Derivation
=====================  ================  ============================================
Spine macros           4,517 um2         16.72 x 84.0 + 2 x 33.25 x 46.8
Spine cells            5,600 um2         top cells after the clock tree, run 008
Spine width at 50%     76.8 um           (4,517 + 5,600) / 0.5 / 263.52
Spine width            80.028 um         1,482 sites, with room for the memories' halo
Channel                4.320 um          16 rows, plain, between the slice rows
Die width              291.924 um        105.948 + 80.028 + 105.948
Die height             263.520 um        129.600 + 4.320 + 129.600
Die area               76,927.8 um2
=====================  ================  ============================================

The descriptor RAM stands near the hit pins and the two staging RAMs near the
fill pins. Each spine RAM stands on the spine's center line with at least
12 um free on both sides. The three RAMs take 84 + 2 x 46.8 = 178 um of the
spine height. The return logic is at the north end, and the register block and
the clock and reset entry at the south end. The pass-through stages and the
fill forwarding register sit in the spine, so the fill fan-out to the four
slices stays inside it.

Hit, L2 and pass-through wires cross the slices on M6, with M7 for jogs, and
enter the spine. The east column carries the most, 577 ``bvh_in`` and 575 L2
wires (1,152), against about 4,100 M6 tracks over the die height. The top's
pins are listed by edge in the Lilypad-TFU Integration Notes, Section 4.

7.4.1 Pin windows and strap bands over the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a slice the top's M8 straps stand 1.86 um apart (a VSS and a VDD strap
in each 3.72 um, Section 7.5), and along each strap a via stack drops to
every M5 strap of the slice, 4.32 um apart. Each stack lands 0.168 x
0.624 um of M6, and a wire keeps the wide-metal spacing of 0.072 um from it,
so each strap blocks a band of 12 to 13 of the 29 M6 tracks of its period
(64 nm pitch) at every column of stacks. The other tracks are free over the
whole slice width: 1,150 of the 2,025 M6 tracks over a slice (57%), 16.5 a
strap period, and 1,163 (16.7) over the south-east slice (run 026, the port
track plan).

The A0 pins of the pass-through and L2 buses stand three tracks apart
(0.192 um), with no regard to the bands: 9.7 pins a strap period, of which
about four lie in a band. A wire whose pin is in a band cannot run straight
on its pin's track, and a wire with an empty track on each side needs
2 x 9.7 - 1 = 18.4 tracks a period, against the 16.5 free. The B0 ECO
therefore spreads the wires from their pins onto the free tracks and takes
the free tracks above and below the pin windows too: wires move up to
9.5 um from their pins, with jogs at both ends (Section 10). This is a known
limit of the A0 pins. A derivative with new pins would place each port-bus
pin on a free track and give a bus at most eight pins a strap period, with
an empty track between wires, which for the 577 pass-through inputs asks for
about 134 um of edge: the pass-through would take more of its edge than the
121.8 um between its window's ends, or share it with the L2 buses.

7.5 Power grid
--------------

Slices route on M1 to M5. Their grid is M1 and M2 rails under the rows and
vertical M5 straps, joined to the macros' M4 supply pins. The top routes
signals to M7 and carries its grid on M8 and M9, joined to the slices' M5
straps through via stacks. The M8 straps are 0.7 um wide, because a stack
from M5 lands on M6 as tall as the M8 strap is wide and M6 may be at most
0.64 um tall. Over the slices they stand 3.72 um apart for each net, with a
VSS and a VDD strap either side of the slice's middle row, where the drop
analysis feeds each slice's current into its M5 pins. Over the spine they
stand 7.44 um apart, which keeps M6 free for routing. The M9 straps are
1.6 um wide and 5.2 um apart for each net. The static drop limit of 3% a rail is split
between the levels because their drops add. The split is given in the
following table.

=====  ============  ============  ========================================
Level  Share         At 0.63 V     Macro power for IR analysis
=====  ============  ============  ========================================
Slice  1.0%          6.3 mV        10.4 mW (8 x 1.0, 2 x 0.4, 2 x 0.8)
Top    2.0%          12.6 mV       8.5 mW (2.5, 2 x 3.0)
=====  ============  ============  ========================================

7.6 Cell counts
---------------

Placed cells of the base database are counted by kind in the following
table (run 020, well taps and fill left out). Synthesized logic is the
netlist's cells that remain in the routed database, since repair removes a
few. The other kinds are added by the layout.

==========================  ==============  ==============
Kind                        Slice           Top
==========================  ==============  ==============
Synthesized logic           21,727          18,738
Port buffers                762             1,335
Slew buffers                797             11,868
Timing buffers              2,169           3,208
Clock tree                  587             562
Hold buffers                3,218           3,545
Ties, scan outputs, other   79              52
Placed                      29,339          39,308
==========================  ==============  ==============

Each kind serves a limit or a path. Sign-off wants a buffer at every input
that switches, so each port has one. The top's slew and timing buffers sit
on its long buses: the fill forwarding register drives each of 512 bits to
pins of all four slices, about 340 um of wire a bit, and the distribution
bus, the pass-through and the L2 fill inputs cross similar distances within
their port budgets. About 8,200 of the top's slew buffers are the router's
crosstalk cures on nets into and over the slices. No limit asks for the
cures, but they also keep the port wires over the slices apart, and without
them sign-off read 155 ps of slew at four port inputs, whose wires couple
to their neighbours along the whole slice width (run 020). Two thirds of
the hold buffers of either level stand before scan flops' SI pins, where
one flop feeds the next with no logic and the flow pads every hold end to
5 ps above the hold uncertainty. Most of the rest pad port inputs and the
macros' input pins.

8 Timing plan
=============

8.1 Margins
-----------

Timing is closed at SS, 0.63 V, 100 C for setup and at SS and FF for hold.
The margins are given in the following table.

=============================  ============  ============
Item                           Base (A0)     B0
=============================  ============  ============
Core clock period              937 ps        937 ps
Setup uncertainty              30 ps         30 ps
Hold uncertainty               5 ps          10 ps
OCV derate, cells and nets     5%            5%
OCV derate, macros             10%           10%
Max transition, data           150 ps        110 ps
Max transition, clock          60 ps         60 ps
Skew within a domain           100 ps        100 ps
=============================  ============  ============

The macros get twice the cell derate because their views are typical only.

8.2 Loops and fixed paths
-------------------------

The known single-cycle loops are the tag loop of Section 4.4, the round-robin
pointers and the credit counters. The tag loop is planned at about 650 ps of
the 937 ps at SS (est.). The pass-through's two cycles are fixed, and its
stage-to-stage paths have almost no logic, which makes them the first hold
endpoints at B0.

8.3 Macro clock branch
----------------------

A register-to-macro path must arrive at least 50 ps plus the hold uncertainty
after the clock at the macro pin. A launching register at the FF corner
supplies much less than that with a short wire. A slice has 828 macro input
pins and the top 666, so delaying each with hold cells would spend much of the
budget of Section 8.4. The macro clock pins are instead taken on a branch that
arrives about 30 ps (est.) earlier than their launching registers. The
register-to-macro paths give that time up from their setup slack, and the
macro-to-register paths, which start with 218 ps of clock-to-output, gain it.

Each slice's registers sit below the slice's own tree, about 240 ps deep at
SS. At the top the slices' clock pins therefore leave the register tree as
well and are fed by a short branch of their own, with relays every 100 um,
that arrives by that depth ahead of the top's registers. The top's register
tree is delayed at its root until it trails the latest slice pin by the same
amount. The slices' registers and the top's then arrive together in flat
timing, where the spread of clock arrival over the unit's registers must stay
under the 100 ps skew limit.

8.4 Hold buffers and Vt mix
---------------------------

Hold buffers are budgeted well under their limits so that B0 has room. The
base database's figures are given in the following table (run 021).

=====  ============  =========  ===========================  ==================
Level  Cell area     Limit      Hold buffers at the base      Room for B0
=====  ============  =========  ===========================  ==================
Slice  4,875.5 um2   8%         4.47%                        3.53%
Top    5,568.6 um2   10%        5.81%                        4.19%
=====  ============  =========  ===========================  ==================

Flops, clock gates and clock buffers are LVT. Other logic is LVT or RVT.
SLVT is used only where repair needs it, up to 25% of the cells of each level.

8.5 Port budgets
----------------

The top port budgets are given in the following table. They are the external
part of the cycle at each port.

=====================================  ============  =========
Ports                                  Edge          Budget
=====================================  ============  =========
``hit_*``                              west          420 ps
``l2_req_*``, ``l2_fill_*``            east          515 ps
``ret_*``                              north         470 ps
``bvh_in_*``, ``bvh_out_*``            east, west    470 ps
``cfg_*`` (``reg_clk``)                south         2.0 ns
All ports in shift mode                              4.0 ns
=====================================  ============  =========

A budget counts from the register nearest the mean clock arrival. In flat
timing of the whole unit that register lies in a slice, whose clock branch
leaves the top's at the clock port, so an output path has no common clock
path to give back its derate. The layout flow therefore closes the top's
core_clk outputs 80 ps above and 50 ps below their budgets, which covers the
73 ps of setup and 44 ps of hold that flat timing lost against the top's own.
Sign-off reads the budgets as given.

8.6 Slice port budgets
----------------------

A slice port is registered at both ends, so a slice port path is the top's
register, the spine wire and any boundary buffer on one side, and the slice's
register on the other. The budgets count from the mean clock arrival at the
slice registers. The following table gives the outside share of an input path
at SS with 5% derate, from a timing run of a small netlist of these parts.

==============================================  ==========
Part                                            Delay
==============================================  ==========
Top scan flop clock-to-output (SDFHx2)          57 ps
BUFx4 driving 80 um of M5                       50 ps
One repeater                                    58 ps
Wire RC over 160 um                             23 ps
Skew allowed between the levels                 30 ps
Total                                           218 ps
==============================================  ==========

An output path mirrors it at 190 ps (buffer 50, repeater 58, wire 23, top
setup 29, skew 30). Both budgets are set to 300 ps, 32% of the period, which
leaves 82 and 110 ps for detours and the fill fan-out and 607 ps inside the
slice, where about 70 ps is needed. ``core_rst_n`` takes the same 300 ps. The
driver is BUFx4_ASAP7_75t_R and the load 10 fF. In shift mode every port has
4.0 ns.

9 Verification
==============

9.1 Reference model and protocol models
---------------------------------------

A Python reference model gives each hit's result from the texture memory
image, the descriptors and the registers, bit for bit with the Lilypad-TFU
Interface Specification, Sections 4 to 7. The cache changes timing only, so
results are compared per ray tag. The miss, staging and fill messages and the
tag pipeline are model-checked before the cache RTL, as described in the
Lilypad-TFU Protocol Models. Each counterexample they give becomes a
testbench case.

9.2 Testbench
-------------

The self-checking testbench of ``tfu_top`` is written from the Interface
Specification by an engineer other than the RTL's author. It drives the ports
with an L2 model that returns fills out of order after random delays and keeps
the L2 reset rule, a shader side with varied ``ret_ready``, a register host on
``reg_clk`` and BVH traffic in every run, with a checker that every node
leaves once, two cycles after it entered. The slice is tested where it stands,
in this testbench. The runs named in the design review are listed in the
following table.

================  ============================================================
Run               Content
================  ============================================================
``workload``      trilinear hits in cached tiles at one hit per cycle, prints
                  ``FIGURE hits_per_kcycle N`` (Section 6.3)
``registers``     register accesses in traffic, bias and descriptor rewrites,
                  refused commands, aliasing at the largest legal texture
``core_reset``    core reset in traffic, after a miss allocation, with fills
                  in flight, and a stale fill that is dropped and counted
``bvh``           BVH nodes through a core reset and single-node gaps
``backpressure``  long ``ret_ready`` low periods and a slow L2, with all
                  credits in use
================  ============================================================

Other runs cover scattered misses, tile crossings with wrap and clamp, the
register reset in each phase of the handshake, and both resets at their
minimum length, alone and together, from a random start state.

9.3 Sign-off
------------

Each level is signed off by the installed ``signoff`` command with its
configuration in ``signoff/``. It checks the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
each mode at the slow and fast corners with extracted parasitics, port budgets,
electrical limits, the layout, the power grid and static IR drop, DRC and LVS.
Short scripts of the project cover a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and the targets that the command does
not measure (SLVT share, hold-buffer share, B0 move count). CI runs the lock, design,
bench, coverage and mutants checks, the slice flow through global placement
and an equivalence proof of its netlist on every landing.

10 B0 ECO
=========

A0 tapes out from the base database, and B0 is derived from it by an ECO. B0
raises the hold uncertainty to 10 ps at both corners and lowers the data
transition limit to 110 ps (Section 8.1). The ECO is a script on each level's
routed database. Floorplan, pins, macros and clock tree are frozen, and the
RTL is unchanged. The limits of the ECO are given in the following table.

============================  ========================  ========================
Limit                         Slice                     Top
============================  ========================  ========================
Cells moved (2%)              586 (of 29,339)           786 (of 39,308)
Hold-buffer area              8% of cell area           10% of cell area
SLVT share                    25% of cells              25% of cells
Setup                         closed                    closed
============================  ========================  ========================

The raised hold margin lands hardest on the pass-through's stage-to-stage
paths and on the SRAM-to-register paths, where the same endpoints carry little
setup slack. Hold is repaired with delay cells placed next to the endpoint,
in the whitespace that the floorplan leaves beside the pass-through stages and
the macro pin edges. Where the endpoint has too little setup slack for the
delay, cells earlier on its setup path are swapped to a faster Vt to make
room. Transition
faults are repaired by resizing the driver first and by splitting the net with
a buffer second. Added and resized cells are legalized with bounded
displacement, so that the moved-cell count stays within the budget, and the
touched nets are rerouted incrementally.

B0 has a separate sign-off configuration with the same limits, its own targets
and a frozen table naming the A0 database. Its netlist is proved equal to the
frozen RTL. The before-and-after table of worst hold slack, worst transition
and setup WNS for each level is part of the hand-off.

As built (run 026), the top's ECO begins with a metal-only stage on its
frozen base, the port-track stage (8_0), and the edits follow on sign-off's
extraction of its result; the slice's edits are judged on sign-off's
extraction of its frozen base, as in run 024, since the flow's extraction
reads the long port nets over the slices 25 to 30 ps faster. The
before-figures by class (run 022) set the work: in the slice, 93 delay
cells over 110 ps (a buffer behind each, since resizing a delay cell would
undo its hold) and one scan shift end; at the top, two hit inputs and the
port nets over the slices. The pass-through and SRAM-to-register classes
kept their hold under the B0 uncertainty in this database, so no Vt swap
upstream was needed there.

The port-track stage answers the one class that edits of cells could not
reach: the port nets that cross a slice, which missed the B0 transition of
110 ps at 35 pins at SS in release 1.0 (worst 129.8 ps). Their drivers are
the constraints' driving cell or the largest buffer at the spine's edge, and
no row stands between the edge pin and the spine. Their wires had jogged
round the via landings of the grid's straps (Section 7.4.1) onto the tracks
next to their neighbours, with up to 135 um of neighbour at minimum pitch,
and sign-off read about 88% of their capacitance as coupling. The stage gives
every port-bus wire that crosses a slice (``bvh_in``, ``bvh_out``,
``l2_fill``, ``l2_req``; 1,729 nets) a free M6 track with an empty track on
each side, in the order of the pins, and writes its wire whole by script:
from the pin onto a free track near it, over the slice on its own track,
and at the spine down to the net's own wires below M6. Jogs stand between
columns of landings, clear of each other and of the supply stacks. The
router then parts what the written wires meet at the spine, and routes
again 26 spine nets that had reached over a slice; while it works, M6
blockages as wide as a wire stand on every other track over the slices, and
they stand again in the ECO's incremental route. After the stage, no port
net has more than 13.3 um of neighbour at minimum pitch over a slice. Pins,
floorplan, grid, macros, clock tree and placed cells stay as they are. The
wide-wire and double-spacing trials of run 024 are not used.

The edits then added 61 hold buffers and resized 9 cells (28 more swapped
at the same width) at the top, and leave the port-track nets and the cells
on them as they are, since a resized driver that the legalizer shifts takes
its port net and its neighbours off their tracks (run 026). The top repairs
hold to 3 ps, the slice to 1.5 ps. New and resized cells are placed by ``legalize.py``,
which follows two placement references: "iPL - Placement Tool:
Introduction to the iPL Placement Tool", Section 2.1, which separates
legalization from global and detailed placement and names incremental
legalization, Section 2.2 (the incremental legalizer's list of changed cells
and free space of rows and sites) and Section 5 (the ``[LG]
max_displacement`` bound); and "AMF-Placer 2.0: GlobalPlacer Class
Reference", public member functions (the bound on the displacement of
neighbouring elements). Here the changed cells are placed on free or filler
sites within 20 um of their targets, a neighbour may give way within its
own row, and every cell whose place or orientation changes counts against
the move budget. Sign-off's frozen check counts a change of orientation as a
move: in release 1.0 it counted 2 moved cells at the B0 top where the
legalizer counted 1, because a cell resized in place (``load_slew6117``,
BUFx5 to BUFx2) had been set to its row's orientation R0 from its mirrored
MY. The legalizer now keeps a resized cell's mirror and counts a change of
orientation, and its count equals sign-off's: 1 and 1 in a first B0 of run
026, where a resized cell was shifted, and 0 and 0 in the final one.

11 RTL freeze
=============

The RTL is frozen from the commit that declares it in the README. The filter
width is fixed at ``FILTER_CHANNELS`` = 2, and the outlines that the limits
take are given in the following table.

==========  ===========  ============  ==============
Level       Width (um)   Height (um)   Area (um2)
==========  ===========  ============  ==============
tfu_slice   105.948      129.600       13,730.9
tfu_top     291.924      263.520       76,927.8
==========  ===========  ============  ==============

The slice is wider than the 96 um of Section 7 because its cells took
3,655 um2 at the first synthesis against the 3,000 um2 planned. The spine is
80 um wide against the planned 60 um, sized from the top's cell area after the
clock tree at 50% utilization. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and is recorded in the run
records.

12 Base freeze
==============

The base (A0) database is frozen at the commit that the README names, where
a clean-checkout sign-off of both levels left only the top's two DRC tool
rows open (run 021). From there on the base RTL, flow, constraints,
floorplan, pins, macros and clock tree stay as they are, so that the build
gives the same base database, and B0 is a script on it (Section 10). A
change to them needs a reason from a report or a failing test, recorded in
the run records.

13 C0 top
=========

C0 is a second layout of the top from the frozen RTL, made to recover the
area that A0 lost to its pins and repair. It places the B0 slice unchanged,
so the slice keeps its own sign-off (``tfu_slice-b0``), and it meets the B0
limits: 10 ps of hold uncertainty at both corners and a data transition of
110 ps, with every other limit as in A0. C0 has no move budget and no
frozen table, since it is not an ECO. Pins, floorplan, grid, placement,
clock tree and routing are made anew by C0's own scripts
(``flow/tfu_top_c0/``), hooks and build folder, while A0 and B0 keep theirs
and rebuild byte for byte. Its sign-off configuration, ``tfu_top-c0``,
includes the locked top limits, whose die-area goal (at most 76,928 um2)
C0 meets with room, and takes the B0 constraints by mode. The goals of C0
are given in the following table.

=====================  ====================  ==================================
Figure                 Goal                  Basis
=====================  ====================  ==================================
Die area               at most 74,460 um2    a 70.7 um spine (Section 13.1)
Cell area              at most 5,450 um2     Section 13.6
Power                  recorded              the workload of A0 and B0
=====================  ====================  ==================================

13.1 Spine and die
------------------

The spine is sized by the rule of Section 7.4 from the cells that it must
hold. A0's cells after the clock tree took 5,193 um2, of which 398 um2 were
the repair's crosstalk cures (run 020, trial C), which C0 turns off
(Section 13.5). The derivation is given in the following table.

=====================  ================  ============================================
Item                   Value             Derivation
=====================  ================  ============================================
Spine macros           4,517 um2         as Section 7.4
Spine cells            4,795 um2         5,193 less 398
Spine width at 50%     70.67 um          (4,517 + 4,795) / 0.5 / 263.52
Spine width            70.632 um         1,308 sites, down to the site grid
Die width              282.528 um        105.948 + 70.632 + 105.948
Die height             263.520 um        as A0
Die area               74,451.8 um2      8.2 um2 inside the goal
=====================  ================  ============================================

The rounding leaves no room for a wider spine: one more column of sites
(0.054 um) adds 14.2 um2 and passes the goal. The memories keep 18.7 um
(staging) and 27.0 um (descriptor) on either side against the 12 um needed,
so A0's allowance for their halo is not needed. C0's own cells after the
clock tree took 5,258 um2 (run 028), 463 um2 more than the basis, mostly
hold buffers for the B0 uncertainty, so the spine is 52.5% used at that
stage.

The spine's vertical routing is checked beside the upper staging memory,
where the row channel is crossed and M1 to M4 are blocked. Between 1,080 and
1,340 nets cross there (fill 512, distribution 256, return 196, miss 100 and
the lower memory's 256 fill bits). Across 70.632 um, M5 has 1,472 tracks and
M7 1,104. The M5 strap pairs of the grid (every 4.32 um) take about 15.5 M5
tracks each and the via stacks under them about 10.7 M7 tracks, which
leaves about 1,220 free M5 and 930 free M7 tracks, 2,150 in all, so the
crossing nets need at most 62% of them. M3 beside the memory adds about 980
more. Global routing ended without overflow at this width (run 028). The
60 um spine of run 008 overflowed at the memories with the port nets on
every layer and rows in the channel, both of which A0 cured later.

13.2 Grid over the slices
-------------------------

The east edge must carry 575 L2 and 577 pass-through wires, each on a free
M6 track with an empty track beside it. A0's straps, 3.72 um apart for each
net, leave 16.5 usable tracks a period, which is about 560 wires over a
slice's window. In C0 the M8 straps over the slices stand 5.58 um apart for
each net. Each strap's via stacks block the M6 tracks within 0.400 um of
its centre (the 0.624 um landing, the wide-metal spacing of 0.072 um and
half a wire), 12.5 tracks, so a period of 87.2 tracks keeps 62 free ones and
31 wire slots. The floorplan script counts 705 slots over each slice, 2 um
clear of its ends.

The VSS and VDD straps stay paired at each slice's middle row, at 63.87 and
65.73 um above its lower edge as in A0, because both drop analyses feed a
slice's current into its M5 pins there (133.92 um is 24 periods, so the
pair stands there in both rows). Neither analysis counts the drop along a
slice's M5 strap between two stacks of one net, or beyond the last stack.
A strap carries about 4.5 mA over 129.6 um (34.7 uA/um) at about
2.1 ohm/um. With stacks d apart the largest drop between them is
j r d^2 / 8, and a strap end L long, fed from one side, drops j r L^2 / 2.
At a pitch of 5.58 um the lowest VDD and the highest VSS stack would stand
4.35 um from the slice's ends, so one more strap of that net is placed at
each end (VDD at 0.63 um, VSS at 128.88 um), outside the slot windows. The
figures are given in the following table.

=====================  ============  ============  ===============================
Case                   Drop          Share         Slice total with 0.95%
=====================  ============  ============  ===============================
Stacks 3.72 um apart   0.126 mV      0.020%        0.970% (A0)
Stacks 5.58 um apart   0.284 mV      0.045%        0.995% (C0)
Stacks 7.44 um apart   0.505 mV      0.080%        1.030%
End of 4.35 um         0.690 mV      0.110%        1.060% (no end strap)
End of 2.49 um         0.226 mV      0.036%        0.986% (A0 and C0)
=====================  ============  ============  ===============================

The slice's share of 1.0% (6.3 mV) leaves 0.315 mV beside its own 0.95%,
which allows stacks at most 5.88 um apart and ends at most 2.94 um long. The
stacks are not added up: the largest drop of a strap is at one place, either
between two stacks or at an end. The top's own drop (1.73% in A0, against
its 2.0%) is judged by the top's ir check of C0, since each stack over a
slice now carries about 1.5 times A0's current.

13.3 Pins
---------

The edges are those of the specification and Section 7: the hit record and
the pass-through out on the west edge, the L2 ports and the pass-through in
on the east edge, the shader return on the north edge and the register
port, clocks, resets and scan on the south edge. Each port bus that crosses
a slice has that slice's 705 slots to itself, and its pins take them in bus
order, spread evenly. The windows are given in the following table.

=========================  ============  ==========  =====  ======
Bus                        Edge          Slice       Pins   Slots
=========================  ============  ==========  =====  ======
``hit_``                   west          0 (NW)      194    705
``bvh_out_``               west          2 (SW)      577    705
``l2_req_``, ``l2_fill_``  east          1 (NE)      575    705
``bvh_in_``                east          3 (SE)      577    705
=========================  ============  ==========  =====  ======

The north and south pins stand on M7 over the spine, two tracks apart, as
in A0.

13.4 Route and port tracks
--------------------------

The route has four steps: global route with repair, detailed route, the
port tracks, and the routed repair. The port-track step is B0's stage
(Section 10), planned by the same script on the routed DEF and run on the
routed database. It writes each wire of the five buses that cross a slice
(``hit_`` as well, 1,923 nets) whole on a free track with an empty track on
either side, and the router parts what the written wires meet at the
spine. With the pins on free tracks, each wire keeps its pin's track or
moves at most 1.8 um from it, within 3.3 um of the die edge. The step needs
the net's own wires below M6 at the spine to join, since the router keeps a
written wire only if it reaches every pin of its net, so it follows the
first detailed route. The routed repair comes after it and works on the
written wires. It leaves the port-track nets and the cells on them as they
are, since a resized cell that is shifted pulls its net off its track, and
wire-wide blockages stand on the empty tracks over the slices while its
routes run.

Two ways of keeping the wires on their tracks during the route itself were
tried first (run 028), each with a blockage as wide as a wire on every M6
track over a slice other than its pins' tracks. Set for the detailed route
alone, the blockages met global-route guides that changed rows over the
slices, and 2,774 violations were left. Set from global route on, with the
last 10 um before the spine open, global routing passed, but the detailed
route still stood at 5,508 violations in its fifth round and was stopped.
With M7 blocked over the slices as well, global routing was 8,488 gcell
edges short.

13.5 Repair
-----------

The repair's crosstalk cures are off. No limit asks for them, and the port
wires over the slices are kept apart by their tracks. The stages before
routing repair transition to 150 ps, as in A0, and the routed repair, on
extracted wires, to 105 ps. Held to 110 ps from placement on, the repair
took about 3,400 more cells at placement alone (run 028), while A0's
layout, repaired to 150 ps, had only the port nets and two hit inputs over
110 ps at sign-off (run 022). Hold is repaired to 1 ps above the 10 ps
uncertainty at the tree and global route, and to 10 ps above it on the
routed layout. Sign-off read the hit inputs' hold 8.6 ps worse than the
flow did on a first C0 layout (-4.6 ps against a routed target of 4 ps,
run 028), and the routed repair pads only the ends below its target.

13.6 Fill fan-out and cell area
-------------------------------

Each fill bit goes to the same pin of all four slices, two on each edge of
the spine, one pair in each slice row 133.92 um apart, so one bit's tree
spans about 275 um of wire. A planned tree was tried (run 028): one buffer
in each row, halfway between that row's two pins, driving them across the
spine, with the register reaching both on one net. The register stands by
the staging memories, so that net still spans 92 to 134 um. Placed by
script, the tree cut the fill fan-out from 3,998 to 2,993 repeaters, but
the trunks still took two slew buffers a bit, the area at global route did
not fall (5,376 against 5,354 um2), and the port inputs' transitions got
worse. The repair therefore builds the tree, with the cures off. The fill
fan-out is counted in run 028 beside A0's 5,537 repeaters (433 um2).

The cell area goal is set from the first C0 route: 5,354 um2 of cells at
global route, plus 1.8% for the routed repair to 105 ps and the hold
padding above, gives 5,450 um2, against B0's 5,572 um2.

14 D0 slice for power
=====================

D0 is a new layout of the slice from the frozen RTL, made to recover power,
and placed in the C0 top. It meets the B0 limits and keeps B0's abstract
(outline, pins, supply pins and the obstructions of its LEF), so the C0
top's routed database takes it as it stands. The D0 top
(``tfu_top-d0``) is that database with the D0 slice's GDS merged and its
views in place of B0's. The build compares the D0 abstract with B0's line
for line and stops where they differ. No top change was needed, so the top
has no ECO stage and no frozen table.

14.1 Where the slice's power goes
---------------------------------

The B0 slice's 69.11 mW on the sustained workload (sign-off, run 029) is
broken down in the following table from sign-off's per-instance power at
the typical corner (``flow/records/power_breakdown.py``, run 030). The
kinds follow the netlist: the clock tree is traced from the clock port
through buffers and gates, and a hold buffer counts as before SI or D by
the pin that its chain ends on.

==================================  ======  =========  ======
Kind                                Cells   Power, mW  Share
==================================  ======  =========  ======
Memories, clock pins                12      47.68      69.0%
Memories, fixed share (limits)              10.40      15.0%
Flops                               7,943   4.98       7.2%
Clock tree                          587     2.70       3.9%
Synthesized logic                   13,735  2.09       3.0%
Slew and timing buffers             3,823   1.10       1.6%
Hold buffers (2,124 before SI)      3,289   0.09       0.1%
Clock gates                         53      0.06       0.1%
==================================  ======  =========  ======

The memories take 84% of the slice. Their Liberty gives 1.345 pJ for each
edge of each clock pin, flat from 9 to 227 ps of transition, and their
clocks run free (16 clock pins, 2.87 mW each). The slice's own logic and
clock take 11.0 mW, not the 58.7 mW that the instance total suggests. The
memories also hold 1.55 of the 1.60 mW of leakage. Of the logic's power,
74% is in low-Vt cells (the flops and the clock tree), 15% in regular-Vt
and 11% in super-low-Vt cells.

14.2 Calibration of the flow's estimate
---------------------------------------

The flow's estimate (``flow/records/power_estimate.tcl``) annotates the
workload's activity from sign-off on the drivers and ports that the
stage's netlist still holds, so that cells added by layout take the
activity of their net, and adds the memories' fixed 10.40 mW. It is
compared with sign-off in the following table (run 030).

===========================  ==============  =========
Database                     Flow, mW        Sign-off
===========================  ==============  =========
A0 clock tree (placement)    69.2            69.09
A0 global route              69.4            69.09
A0 final (flow extraction)   69.1            69.09
B0 final (flow extraction)   69.2            69.11
===========================  ==============  =========

The estimate is within 0.3 mW at every stage, so a lever worth 0.2 mW or
more can be judged on the global route.

14.3 Levers and goal
--------------------

Levers were chosen from the two largest parts of the breakdown.

* Memories. No layout lever applies, because the clock pins' energy does
  not depend on transition and every memory is clocked on every cycle. A
  clock gate on each memory clock, enabled by its access, is an RTL change
  (Section 14.6).
* Flops. A regular-Vt scan flop (``SDFHx1_ASAP7_75t_R``) draws 0.50 pJ a
  clock edge against 0.52 to 0.57 pJ for the low-Vt flop between 20 and
  80 ps. Swapped on A0's global route, the flops' power fell from 4.98 to
  4.65 mW in the flow's estimate, so the lever is worth 0.33 mW.
* Logic. Cells with 20 ps of setup slack beyond the margin move one Vt
  slower. The lever is small (super-low-Vt logic draws 1.16 mW), and it was
  not counted in the goal.

Levers that were judged and dropped are listed below with their figures
(run 030).

* Regular-Vt flops from the scan stage on. The tree stage's repair then
  added 3,514 buffers on 32 paths, and the logic's power rose by 0.8 mW.
* Power recovery (``repair_timing -recover_power``) before global routing.
  It changed nothing with the worst slack at its margin, and the stage's
  repair then added 1,379 buffers.
* Placement to the B0 transition limit. The placement repair added 2,700
  slew buffers more than A0's, where B0's routed ECO needed 132 cells.
* Clock tree structure. A shorter or slower tree moves the slice's
  registers against C0's 240 ps lead (Section 14.4), and the tree's 2.70 mW
  is mostly the flops' clock pins and wire.
* Scan order and the hold pad. All hold buffers draw 0.09 mW.

The slice's goal is therefore 69.10 - 0.33 = 68.77 mW, and the D0 top's
goal is C0's own 31.5 mW plus four slices at that goal, 306.58 mW. The
goals were written into the configurations after the trials on the global
route and before the first sign-off of a D0 layout. Die area stays at the
locked outline (13,731 um2) and the C0 top's 74,460 um2, and the slice's
cell area is recorded.

The layout is A0's flow through global routing, under the base constraints,
so that its placement, tree and global route are A0's byte for byte. The
detailed route's repair then works to the B0 constraints (hold to 3 ps
above the 10 ps uncertainty, transition to 110 ps), and the routed database
is swapped by script (``tools/hooks/d0/routed_repair.tcl``):

#. every flop with 25 ps of setup slack on both sides goes to regular Vt,
   and goes back where setup falls under 10 ps or hold under 3 ps;
#. logic off the clock network and outside dont-touch cells moves one Vt
   slower with 30 ps of slack at its output, and goes back on the same
   terms;
#. any swapped cell whose output net breaks the 110 ps transition limit,
   checked with the scan enable's case analysis lifted, goes back.

Vt flavours share footprint and pins, so the swap needs no new wiring.

14.4 Clock arrival in the C0 top
--------------------------------

C0 launches each slice's clock branch 240 ps ahead of its own registers,
B0's mean register arrival at SS. C0's flat margins are 35 ps of skew
(65.0 of 100 ps) and 1.6 ps of hold at FF (run 029). A shift of the slice's
registers by d raises the flat spread by up to d, and a later slice takes d
from the top-to-slice hold paths at FF. The tolerance on D0's mean register
arrival, against B0's 239.8 ps at SS and 139.8 ps at FF, is therefore
+-15 ps at SS (half the skew room) and at most 1.5 ps later at FF. The
flat timing and skew own checks judge the result on the final layout. D0's
tree stage is A0's byte for byte, so the flat checks of A0 stand for it.

14.5 The D0 top
---------------

The top's database, GDS merge and constraints are C0's. Its configuration
names the D0 slice's views and GDS, and its power counts the D0 slice's
own sign-off run. The hand-off (``make handoff``) writes a D0 folder for
each level.

14.6 Findings for a later revision
----------------------------------

The breakdown leaves the following savings to the RTL, estimated from the
workload's enable activity at sign-off and 2.87 mW a free-running memory
clock pin.

==================================  =================  ================
Change                              Enable high        Saving, slice
==================================  =================  ================
Gate each texel bank's clock        21-22% of cycles   17.9 mW
Gate the queue arrays' read and     42% of cycles      6.7 mW
write clocks
Gate the tag arrays' read clocks    21% of cycles      4.5 mW
Gate the tag arrays' write clocks   0.1-0.3%           5.7 mW
==================================  =================  ================

Together about 34.8 mW a slice, or 139 mW of the unit, against about
0.3 mW from layout. These rest on the memories' typical-only Liberty and
are estimates.

15 E0 memory clock gating
=========================

E0 gates every memory clock with its own access. It is a late change to the
released databases: an RTL patch (``eco/e0_memory_clock_gates.patch``) that
make applies to a copy of the frozen RTL, and a scripted ECO on the D0
slice's routed database and on the C0 top's routed database (the D0 top's).
Both levels meet the B0 limits. The slice keeps B0's abstract, so the build
compares the E0 slice's LEF with B0's line for line and stops where they
differ. Floorplan, pins, outline, macros and the register clock tree stay as
they are; only the memory clock branches change, and each level's
``[frozen]`` table names the gates, the enable cells and the removed leaf
buffers under ``except``. At most 594 standard cells may move in the slice
and 780 in the top (2% of D0's 29,712 and C0's 39,038 placed cells).

15.1 Where the top's power goes
-------------------------------

The top's own 31.45 mW (the D0 top's 306.41 mW less four D0 slices of
68.739 mW, run 032) is broken down in the following table from sign-off's
per-instance power (``flow/records/power_breakdown.py`` on the
``tfu_top-d0`` run of release 1.3), as Section 14.1 did for the slice.

==================================  ======  =========  ======
Kind                                Cells   Power, mW  Share
==================================  ======  =========  ======
Memories, clock pins                3       9.00       28.6%
Memories, fixed share (limits)              8.50       27.0%
Flops                               7,590   5.25       16.7%
Slew and timing buffers             13,738  4.90       15.6%
Clock tree                          548     2.55       8.1%
Synthesized logic                   10,943  0.80       2.5%
Hold buffers                        6,177   0.42       1.4%
Clock gates                         46      0.03       0.1%
==================================  ======  =========  ======

The three memories' 9.00 mW hold 8.61 mW of internal power, which is the
clock pins' 1.345 pJ an edge on every cycle (3 x 2 x 1.345 pJ x 1.067 GHz
= 8.61 mW), and 0.39 mW of leakage. The fill unit (``u_fill``, 6.11 mW)
and the intake (``u_intake``, 4.23 mW) hold the memories. The slew and
timing buffers are mostly the 512-bit fill fan-out and the BVH pass-through.
The synthesized logic's count includes the four slice instances, so the
kinds add up to C0's 39,038 placed cells with the memories and slices.

15.2 Enabled cycles and saving
------------------------------

The saving of a gated clock pin is its free-running internal power,
2.870 mW, times the share of cycles in which its gate is disabled. The
memories' Liberty is typical-only and gives every memory the same 1.345 pJ
an edge, which is far above the specification's per-memory figures for IR
analysis (1.0 mW for a bank, 0.8 for a queue array, 0.4 for a tag array).
Sign-off counts those figures as a fixed share beside the Liberty's, and
gating leaves them as they are. The savings and the goals below rest on
that Liberty and are estimates: scaled to the specification's figures, the
slice's saving would be about 7.8 mW. Leakage and switching do not
change.

The shares in the following table are the enables' time at one in
sign-off's activity of the sustained workload (the ``tfu_slice-d0`` and
``tfu_top-d0`` runs of release 1.3), which the patch does not change: every
enable is registered or decoded from registers, so its time at one is its
share of cycles. The tag write clocks' enable, the lookup of a parity two
stages on, has the share of the tag read enable of that parity. The
patched RTL's own simulation of the workload gives the enabled cycles of
every port in the E0 run record.

=================================  ====  ==========  ==========  ==========
Clock pins                         Pins  Enabled     Disabled    Saving, mW
=================================  ====  ==========  ==========  ==========
Texel banks 0 to 3, ``clk``        4     22.10%      77.90%      8.943
Texel banks 4 to 7, ``clk``        4     21.21%      78.79%      9.045
Queue arrays, ``rclk``             2     41.83%      58.17%      3.339
Queue arrays, ``wclk``             2     41.83%      58.17%      3.339
Tag arrays, ``rclk``               2     20.91%      79.09%      4.540
Tag arrays, ``wclk`` (lookup)      2     20.91%      79.09%      4.540
Slice                              16                            33.745
Descriptor memory, ``clk``         1     83.74%      16.26%      0.467
Staging memories, ``clk``          2     2.97%       97.03%      5.570
Top                                3                             6.036
=================================  ====  ==========  ==========  ==========

The tag arrays' own write enables are high in 0.30% and 0.07% of cycles,
so gating their write clocks by the lookup (Section 15.3) gives up about
1.2 mW a slice against the exact enable. The descriptor memory is read in
every cycle that holds a hit, so its gate saves little.

15.3 The gates
--------------

A memory clock pin loads 25 fF in every memory's Liberty, and the clock
transition limit is 60 ps. The design's clock-gate wrapper holds ICGx1,
which gives about 357 ps of transition and 181 ps of delay into that load at
SS, so the patch has a wrapper of its own, ``tfu_memory_clock_gate``, which
holds the low-Vt drive-8 gate. The following table gives the candidates into
25 fF with a 30 ps input transition (sta on the kit's Liberty).

=======================  ==========  ==========  ==========  ==========  ===========
Cell                     SS delay    SS slew     FF delay    FF slew     Setup (SS)
=======================  ==========  ==========  ==========  ==========  ===========
ICGx1_ASAP7_75t_R        181.5 ps    356.7 ps    77.5 ps     149.3 ps    n/a
ICGx6p67DC_ASAP7_75t_L   37.3 ps     47.6 ps     19.5 ps     22.5 ps     87.1 ps
ICGx8DC_ASAP7_75t_L      34.7 ps     40.6 ps     18.5 ps     19.3 ps     87.1 ps
BUFx8_ASAP7_75t_L        46.5 ps     45.5 ps     27.1 ps     23.4 ps
BUFx16f_ASAP7_75t_L      42.2 ps     48.1 ps     24.8 ps     27.0 ps
=======================  ==========  ==========  ==========  ==========  ===========

The BUFx16f row is into 50 fF, the load of the register-file leaf that
clocks both ports. Each gate takes the place of its memory's leaf buffer:
its clock input is the leaf's input (the memory branch's group net), it is
placed by the ECO's bounded-displacement legalizer at the leaf's place,
which the tree builder put beside the memory's clock pins, and it drives
the pin through the leaf's wire. A register file's leaf is replaced by two
gates, one for each port. That gives 16 gates a slice and 3 at the top, 67
in the unit, with 12 leaf buffers removed from a slice and 3 from the top.

Each gate is enabled by its port's access as the memory sees it: the chip
enable of a single-port memory, and the read or write enable of a register
file's read or write clock. The tag arrays' write clocks are the exception.
Their write enable is the miss of the one-cycle tag loop (Section 4.4),
which reaches the memory pin only 21.1 and 43.7 ps ahead of its 50 ps setup
at SS in D0's sign-off timing. The gate's latch needs 87 ps ahead of its
own clock, which comes ahead of the memory pin by the gate's delay, so the miss would
fail the gating check by about 35 to 58 ps. The tag write clock is
therefore enabled by the registered lookup of its parity (``s3_lookup_q``
and ``s3_parity_q``), a superset of the writes, and the memory's own write
enable still selects them. In the ECO this enable is one NOR2 and one
inverter on the two registers' inverted outputs.

The test enable of every memory gate is ``scan_en``, as for every clock gate
of the design (Section 2). In shift mode the memory clocks therefore run as
in D0, and in capture cycles they are gated as in function.

The following table gives the enables' setup slack at the gate's own enable
pin, with the gate's setup and clock arrival, estimated before the ECO on
the D0 and C0 sign-off netlists with the gates put in place of the leaf
buffers and sign-off's extraction (the gates' own pins and the enable cells
unextracted).

=================================  =============  ====================
Gate                               Slack, SS      Enable source
=================================  =============  ====================
Queue arrays, read (2)             203.6, 214.7   issue logic
Queue arrays, write (2)            472.1, 484.0   registered
Tag arrays, read (2)               455.3, 481.9   registered lookup
Tag arrays, write (2)              551.5, 556.3   registered lookup
Texel banks (8)                    481.1-516.6    ``bank_enable_q``
Top staging memories (2)           35.2, 174.5    fill and read logic
Top descriptor memory              233.1          register port state
=================================  =============  ====================

The closest is the lower staging memory's enable at 35.2 ps. The same
estimate put one tag array's write enable at the memory pin at -0.8 ps,
because the enable cells load the parity register's output, which also
feeds the tag loop, and it left the new pins' wire out. The enable cells
are therefore placed beside the parity register, so that the loop's net
gains only two pin loads and the long wire lies on the gate's side, which
has 551 ps of slack, and the ECO's setup repair may resize the register.
If the routed ECO still misses setup there, the next attempt enables both
tag write gates from ``s3_lookup_q`` alone, which gives up a further
2 x 2.870 x 0.209 = 1.20 mW a slice and leaves the parity register
untouched.

15.4 Clock arrival
------------------

A gate's delay moves its memory's clock, which takes hold from the
register-to-memory paths at FF when the pin comes later, and setup from the
same paths at SS when it comes earlier. Because each gate replaces the leaf
buffer and is faster into the pin's load than BUFx8 and BUFx16f, the memory
pins arrive slightly earlier. The estimate of Section 15.3 gives 3 to 7 ps
earlier at SS and 4 to 6 ps at FF in the slice, and 9 and 6 ps at the top.

Each pin's tolerance is derived from the slack at its memory's pins in the
base's sign-off timing (D0 for the slice, C0 for the top), measured with
the base's sign-off extraction. A pin may come later at FF by the worst
hold slack into its memory less 3 ps, earlier at SS by the worst setup
slack into it less 5 ps, later at SS by the worst setup slack out of it
less 5 ps, and earlier at FF by the worst hold slack out of it less 3 ps.
The following table gives, in ps, each memory's advance on its level's mean
register arrival as built (late at SS, early at FF), and the windows that
follow
(``flow/own_checks/memory_clock_tolerance.tsv``, written by
``flow/own_checks/memory_clock.py``).

====================  ==========  ==========  ==========  ==========  ==========  ==========
Memory                Adv. SS     Adv. FF     Earlier SS  Later SS    Earlier FF  Later FF
====================  ==========  ==========  ==========  ==========  ==========  ==========
Queue line array      63.3        25.3        250.6       622.3       134.9       18.6
Queue tap array       65.3        26.7        239.5       584.2       143.9       20.9
Tag array 0           63.6        25.7        38.0        640.7       130.5       21.7
Tag array 1           67.8        28.4        15.5        654.0       124.4       11.2
Bank 0                33.2        3.9         93.7        596.3       164.1       15.7
Bank 1                33.6        4.2         104.5       628.0       142.5       17.9
Bank 2                57.8        17.1        81.8        619.3       153.1       10.7
Bank 3                58.0        17.3        38.9        631.1       143.2       21.6
Bank 4                48.9        17.0        127.3       626.7       142.7       13.7
Bank 5                48.2        16.5        102.8       625.3       142.4       12.4
Bank 6                56.8        22.9        156.8       646.3       125.8       17.7
Bank 7                55.7        22.1        155.2       640.9       134.5       20.6
Top staging, high     47.5        21.4        155.2       622.6       119.4       4.9
Top staging, low      51.2        25.0        64.4        619.5       115.7       8.6
Top descriptor        69.7        30.4        232.1       653.9       110.2       18.3
====================  ==========  ==========  ==========  ==========  ==========  ==========

The own check ``check_memory_clock`` measures each memory clock pin of the
E0 levels at SS and FF with the E0 sign-off extraction and judges its shift
against the window. It runs with E0's own checks and was seen to fail on a
copy of the D0 slice's figures with one bank's FF arrival 30 ps later. The
slice's registers keep D0's tree, so their arrival stays within Section
14.4, and the flat timing and skew own checks run on the E0 unit.

15.5 Function
-------------

Gating a memory's clock by its access changes no port's behaviour:

* A single-port memory does nothing in a cycle without chip enable, except
  that its model drives an unknown output. The design reads a bank's,
  descriptor memory's or staging memory's output only in the cycle after an
  enabled read (every memory output is registered before any logic, and its
  capture is enabled by the read). A gated memory holds its output
  instead, which is one of the values that the unknown allows.
* A register file does nothing on a read clock edge without its read
  enable, and holds its read data. Without its write enable it writes
  nothing. The gated clocks fire exactly on the enabled edges, and the tag
  write clock fires on a superset of them.

A register file's read and write clocks now come through two gates from
the same group net, both ``ICGx8DC`` at the same place, so their arrivals
differ only by their wires (under 1 ps in the estimate). The queue never
reads and writes one word on one edge, because an entry is read only
after the cycle that wrote it. The tag array can read a set in the cycle
that writes it. The bypass register holds the last two tag updates and
overrides the tags read for the same parity and set (Section 4.4), so the
result is right whichever gated clock fires first.

The argument is backed by a bounded proof of each wrapper against its
patched form, each with its memory model and a behavioural model of the
gate, from the same inputs and one clock (``make check_memory_gates``).
It asserts equal read data whenever the frozen model's output is defined,
equal stored words, and covers a read of the word being written. It is
seen to fail on a copy whose write gate takes the read enable
(``make check_memory_gates_reject``). The tag wrapper's proof assumes that
every write enable falls in a cycle whose write clock is enabled. A proof
of the whole patched tag stage by induction shows that this holds for both
arrays, since the write enable is the miss of a lookup of that parity
(Section 4.4), and that the gated clock then rises at the memory's write
clock pin (``make check_tag_write_clock``). A copy whose write clock
enable takes the other parity fails it. The bench, which is locked,
passes on the patched RTL and on both E0 netlists, and both E0 levels are
proved equivalent to the patched RTL's synthesis.

15.6 Scan
---------

The memory clocks run in shift mode, since every gate's test enable is
``scan_en``. The memories are outside the chains, so shifting clocks them
with whatever their enables hold, as in D0. The scan shift simulation
flushes every chain of the E0 netlists, and the shift mode is timed by
both E0 sign-offs.

15.7 Power figures
------------------

Sign-off's per-instance table gives each gated memory's internal power. For
each memory it is compared with 1.345 pJ times its clock pins' enabled
edges in the workload (two edges a cycle at 1.067 GHz). Leakage and
switching are left out of the comparison. A difference over 5% is
explained in the E0 run record.

15.8 Goals
----------

The goals are set from Sections 15.1 and 15.2, in the following table, and
stand in ``signoff/tfu_slice_e0.toml`` and ``signoff/tfu_top_e0.toml``.

==============  ===============  ==========  ====================================
Figure          Level            Goal        Basis
==============  ===============  ==========  ====================================
power_mw        tfu_slice-e0     35.10 mW    68.739 - 33.745 + 0.105 (gates)
power_mw        tfu_top-e0       165.83 mW   31.449 - 6.036 + 0.022 (gates)
                                             + 4 x 35.099
cells_moved     tfu_slice-e0     594         2% of 29,712 placed cells
cells_moved     tfu_top-e0       780         2% of 39,038 placed cells
ir_drop_pct     tfu_slice-e0     0.955%      Section 13.2, as D0
die_area_um2    tfu_slice-e0     13,731      the locked outline
die_area_um2    tfu_top-e0       74,460      C0's
cell_area_um2   both             recorded
==============  ===============  ==========  ====================================

The gates' own power is the drive-8 gate's at TT from the kit's Liberty
(2.3 uW of internal power and 3.4 to 16 uW of switching into the pin's
25 fF, by its enable), 0.105 mW for a slice's 16 and 0.022 mW for the top's
3. The removed leaf buffers drew about 0.27 mW a slice and 0.05 mW at the
top, which the goals do not count. Each memory clock pin's arrival stays in
its window of Section 15.4, judged by ``check_memory_clock``.

15.9 Fallback
-------------

If three well-founded ECO attempts miss the limits at the memory paths, a
new slice layout from the patched RTL with B0's abstract takes the slice
ECO's place. D0's clock-tree stage detaches the memory clock pins and roots
one branch on their shared net, which the patched netlist no longer has, so
the fallback has a memory-branch stage of its own that hangs each gate's
clock pin on the branch, and the shared stage scripts stay as they are. A
new layout gets a new register tree, whose mean arrival must stay within
Section 14.4, judged by the flat timing and skew checks at its clock-tree
stage and on the final layout. It has a sign-off configuration of its own
without the move budget and the ``[frozen]`` table, and the arrival windows
of Section 15.4 are derived again from its clock-tree stage.
