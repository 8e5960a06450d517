.. ===========================================================================
.. interface.rst  Ports, formats, registers and ordering rules
.. ===========================================================================

=====================================
Lilypad-TFU Interface Specification
=====================================

1 Design
========

Lilypad-TFU takes ray hits from the traversal unit, computes a level of detail
from each hit's ray cone, reads the 2x2 texel footprint of one or two mip
levels through its texture cache and returns one bilinear or trilinear RGBA
result per hit to the shader. Texture lines are fetched from the L2 over one
request port and one fill port. A 576-bit BVH node bus passes through the unit
from east to west with a fixed latency. Descriptors, control and status are
reached over a 32-bit register port on its own clock.

This document states what is seen at the ports and registers. The internal
structure is given in the Lilypad-TFU Implementation Plan. Every rule needed to
check the unit from its ports is given here once.

1.1 Conventions
---------------

A transfer on a valid/ready port happens at a rising edge of ``core_clk`` at
which both valid and ready are high. A sender that raises valid keeps valid and
data unchanged until the transfer, except through a reset of its own domain.
``hit_valid`` may also fall while ``core_rst_n`` is low.
Bit 0 is the least significant bit. Fixed-point formats are written s\ *I*.\ *F*
(two's complement, *I* integer bits including the sign, *F* fraction bits) or
u\ *I*.\ *F*. A line is 64 bytes, and a line address is a byte address divided
by 64.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The following table lists the clocks.

=============  =========  =========  ==============================================
Clock          Period     Mode       Use
=============  =========  =========  ==============================================
``core_clk``   0.937 ns   func       Every port but the register port
``reg_clk``    5.0 ns     func       Register port, asynchronous to ``core_clk``
both           10.0 ns    shift      Scan shift
=============  =========  =========  ==============================================

``reg_clk`` may run slower than 200 MHz, but never faster than ``core_clk``.

``scan_en`` is 0 in functional mode. In shift mode it is 1 and both clocks
shift the scan chains. Values at ``scan_out`` are not defined in functional
mode.

2.2 Resets
----------

Both resets are active low and may be asserted and released at any time
relative to either clock. The unit synchronizes each one.

The following table gives each reset's minimum length. A shorter pulse may be
lost.

===============  =====================================================
Reset            Minimum low time
===============  =====================================================
``core_rst_n``   8 cycles of ``core_clk``
``reg_rst_n``    4 cycles of ``reg_clk`` and 8 cycles of ``core_clk``
===============  =====================================================

The time between two pulses may be as short as one cycle. Each pulse then
takes effect as described here, and between them the logic runs for as many
cycles as its reset was high.

**Core reset.** The reset reaches the core logic through a synchronizer and
two distribution stages. After the fifth rising edge of ``core_clk`` at which
``core_rst_n`` is low, and until the core logic leaves reset, ``hit_ready``,
``l2_req_valid`` and ``ret_valid`` are low and ``l2_fill_valid`` is ignored.
Transfers completed at or before that edge are ordinary transfers. Every hit, miss,
fill and result in flight is then discarded, and an accepted hit whose result
has not been returned gives no result, and the texture cache is emptied. The registers of Section 8 return
to their reset values, and the descriptor load flags are cleared. The
descriptor RAM keeps its contents. The register port keeps its own state: a
register access in progress completes after the core leaves reset and is
acknowledged exactly once. Its write may be applied to the reset registers or
lost, and software repeats its set-up after a core reset. The BVH pass-through
is not reset and keeps moving.

**Register reset.** After the third rising edge of ``reg_clk`` at which
``reg_rst_n`` is low, and until the register logic leaves reset, ``cfg_ack`` is
low and ``cfg_req`` is ignored. An access in progress is abandoned. Its write may
already have taken effect. The core keeps running, and no hit, result or L2
transfer is affected.

2.3 First transfer after reset
------------------------------

Let edge 1 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
high. The core logic leaves reset after edge 4. Unless a descriptor access takes the intake in that cycle
(Section 9), ``hit_ready`` is high after edge 5, and a hit presented with
``hit_valid`` high from edge 5 on is accepted at edge 6. ``l2_fill_valid`` is taken from edge 5 on.

A release that violates the setup time of the synchronizer may move these
edges by one.

Let edge 1 be the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is
high. A request with ``cfg_req`` high at edge 3 or later is taken. It is
acknowledged once the core is out of reset and the core side of the crossing
has finished any access that the reset abandoned.

3 Ports
=======

Every port is registered inside the unit. The edge is the die edge where the
port stands.

The data outputs of a valid/ready port hold no reset. ``l2_req_addr`` and
``l2_req_id`` are undefined while ``l2_req_valid`` is low, from reset on, and
they may be unknown in simulation until the first request. The same holds
for ``ret_data`` while ``ret_valid`` is low and for ``bvh_out_data`` while
``bvh_out_valid`` is low. ``l2_req_valid``, ``ret_valid`` and ``hit_ready``
are known from the fifth rising edge of ``core_clk`` with ``core_rst_n`` low,
``cfg_ack`` from the third of ``reg_clk`` with ``reg_rst_n`` low (Section 2.2),
and ``bvh_out_valid`` from the second edge after ``bvh_in_valid`` is known. The
four-state reset simulation of both levels' netlists checks these outputs.

=================  ====  =====  =========  ==============================================
Port               Dir   Width  Edge       Description
=================  ====  =====  =========  ==============================================
``core_clk``       in    1      south      Core clock
``reg_clk``        in    1      south      Register port clock
``core_rst_n``     in    1      south      Core reset, active low, asynchronous
``reg_rst_n``      in    1      south      Register reset, active low, asynchronous
``scan_en``        in    1      south      Scan enable
``scan_in``        in    9      south      Scan chain inputs
``scan_out``       out   9      south      Scan chain outputs
``hit_valid``      in    1      west       Hit record valid
``hit_ready``      out   1      west       Hit record ready
``hit_data``       in    192    west       Hit record (Section 4.1)
``bvh_out_valid``  out   1      west       BVH node valid, two cycles after input
``bvh_out_data``   out   576    west       BVH node, two cycles after input
``l2_req_valid``   out   1      east       L2 line request valid
``l2_req_ready``   in    1      east       L2 line request ready
``l2_req_addr``    out   48     east       Line address
``l2_req_id``      out   6      east       Staging slot of the request
``l2_fill_valid``  in    1      east       Fill valid, no back pressure
``l2_fill_id``     in    6      east       Staging slot of the fill
``l2_fill_data``   in    512    east       Line data, byte k at bits 8k+7 to 8k
``bvh_in_valid``   in    1      east       BVH node valid
``bvh_in_data``    in    576    east       BVH node (512 data, 64 ECC, passed unchanged)
``ret_valid``      out   1      north      Result valid
``ret_ready``      in    1      north      Result ready
``ret_data``       out   96     north      Result (Section 4.3)
``cfg_req``        in    1      south      Register request (reg_clk)
``cfg_write``      in    1      south      1 for a write
``cfg_addr``       in    10     south      Register word address
``cfg_wdata``      in    32     south      Write data
``cfg_ack``        out   1      south      Register acknowledge (reg_clk)
``cfg_rdata``      out   32     south      Read data, valid while ``cfg_ack`` is high
=================  ====  =====  =========  ==============================================

4 Formats
=========

4.1 Hit record
--------------

The hit record is 192 bits.

=========  ===================================  ==========================
Bits       Field                                Format
=========  ===================================  ==========================
31:0       Ray tag (ray ID)                     returned unchanged
39:32      Texture index                        0 to 255
63:40      u                                    s4.20, 1.0 is the texture width
87:64      v                                    s4.20, 1.0 is the texture height
119:88     Hit distance                         binary32
135:120    Cone width at the origin             binary16
151:136    Cone spread per unit distance        binary16
167:152    Hit cosine, absolute                 binary16
183:168    Triangle texel-density term          s8.8, log2 units
191:184    Per-hit LOD bias                     s4.4
=========  ===================================  ==========================

The ray tag identifies the result. The sender keeps each tag unique among the
hits that have been accepted and whose results have not yet been returned, for
example by combining a ray number with a lookup number when one ray needs
several textures. Two outstanding hits with one tag give two results that
cannot be told apart.

4.2 Texture descriptor
----------------------

A descriptor is 128 bits, written through ``DESC_DATA0`` (bits 31:0) to
``DESC_DATA3`` (bits 127:96).

=========  ===========================================  ===============
Bits       Field                                        Format
=========  ===========================================  ===============
47:0       Line address of level 0                      unsigned
51:48      log2 of the level-0 width, *lw*              0 to 11
55:52      log2 of the level-0 height, *lh*             0 to 11
59:56      Highest mip level, *max_level*               unsigned
60         u mode (1 wrap, 0 clamp to edge)
61         v mode (1 wrap, 0 clamp to edge)
69:62      Descriptor LOD bias                          s4.4
127:70     Reserved, stored and read back, no effect
=========  ===========================================  ===============

A descriptor is legal when *lw* <= 11, *lh* <= 11, *lw* + *lh* <= 21 and
*max_level* <= max(*lw*, *lh*). A descriptor write command with an illegal
descriptor is refused (Section 8.3). The descriptor RAM is not initialized. A
hit whose texture index names a descriptor that was never written gives an
undefined result, but it still gives exactly one result.

4.3 Result
----------

=========  ======================  ==========
Bits       Field                   Format
=========  ======================  ==========
31:0       Ray tag                 as received
47:32      Red                     u0.16
63:48      Green                   u0.16
79:64      Blue                    u0.16
95:80      Alpha                   u0.16
=========  ======================  ==========

5 Level of detail
=================

The level of detail is computed exactly as below. All intermediate values are
integers.

5.1 Operand decoding
--------------------

Each floating-point operand is decoded to a flag and a pair (*e*, *m*) whose
value is *m* x 2^(*e* - 10), with 1024 <= *m* <= 2047. Signs are ignored.

================  ===========================  ==========================================
Operand           Exponent field *E*           Decoded
================  ===========================  ==========================================
binary16          bits 14:10, fraction 9:0     *E* = 0: zero. *E* = 31: infinite.
                                               Otherwise *e* = *E* - 15, *m* = 1024 + fraction
binary32          bits 30:23, fraction 22:0    *E* = 0: zero. *E* = 255: infinite.
                                               Otherwise *e* = *E* - 127, *m* = 1024 + fraction bits 22:13
================  ===========================  ==========================================

Subnormal values are taken as zero. NaN is taken as infinite.

5.2 Cone width at the hit
-------------------------

The product *P* = distance x spread is zero if either operand is zero, else
infinite if either is infinite. Otherwise *q* = *m_d* x *m_s*. If bit 21 of *q*
is 1, *m_P* = *q* bits 21:11 and *e_P* = *e_d* + *e_s* + 1. Otherwise
*m_P* = *q* bits 20:10 and *e_P* = *e_d* + *e_s*.

The width *H* = cone width + *P* is infinite if either term is infinite. If one
term is zero, *H* is the other term. Otherwise let (*e_a*, *m_a*) be the term
with the larger exponent (either one when equal), (*e_b*, *m_b*) the other, and
*d* = *e_a* - *e_b*. The aligned value is *m_b* shifted right by *d* (0 when
*d* >= 11), and *s* = *m_a* + aligned value. If bit 11 of *s* is 1,
*m_H* = *s* bits 11:1 and *e_H* = *e_a* + 1. Otherwise *m_H* = *s* bits 10:0
and *e_H* = *e_a*.

5.3 Logarithm
-------------

For a nonzero, finite operand, log2 in units of 1/256 is

   *L*\ (*e*, *m*) = 256 *e* + *T*\ [*m* bits 9:4]

where the table *T* has 64 entries, *T*\ [*i*] = floor(256 log2(1 + *i*/64) + 0.5).
*T*\ [0] is 0 and *T*\ [63] is 253.

5.4 Level and fraction
----------------------

In units of 1/256,

   *lod* = *L*\ (*H*) + *tri* + 128 (*lw* + *lh*) - *L*\ (cosine) + 16 *bias*

where *tri* is the triangle term taken as an integer (s8.8), and *bias* is the
sum of the per-hit bias, the descriptor bias and the ``LOD_BIAS`` register,
each an s4.4 value taken as an integer.

If the cosine is zero or *H* is infinite, the hit takes level *max_level*
with a fraction of 0. If not, and *H* is zero or the cosine is infinite, it
takes level 0 with a fraction of 0. Otherwise
*lod* is clamped to 0 at the bottom and to 256 *max_level* at the top. The
clamped value gives the level *L* (bits above 7) and the fraction *f*
(bits 7:0).

A fraction of 0 gives one bilinear tap at level *L*. Any other fraction gives
two taps, at levels *L* and *L* + 1.

6 Texel addressing
==================

6.1 Footprint
-------------

At level *L* the texture is 2^*sw* by 2^*sh* texels, with *sw* = max(0, *lw* - *L*)
and *sh* = max(0, *lh* - *L*). With *u* taken as an integer (s4.20),

   *xs* = *u* x 2^*sw* - 2^19

*x0* is *xs* shifted right arithmetically by 20, *x1* = *x0* + 1, and the
weight *fx* is bits 19:12 of *xs*. *y0*, *y1* and *fy* follow from *v* and
*sh* in the same way.

In wrap mode each coordinate is taken modulo 2^*sw* (or 2^*sh*). In clamp mode
each is clamped to the range 0 to 2^*sw* - 1 (or 2^*sh* - 1). The footprint
is the four texels (*x0*, *y0*), (*x1*, *y0*), (*x0*, *y1*) and (*x1*, *y1*)
after this step.

6.2 Texture memory layout
-------------------------

Textures are stored as 4x4-texel tiles, one tile per line, in RGBA8. Level *L*
has 2^*tw* by 2^*th* tiles, with *tw* = max(0, *lw* - *L* - 2) and
*th* = max(0, *lh* - *L* - 2). The levels follow each other from the level-0
line address *base*:

   *offset*\ (*L*) = sum over *l* < *L* of 2^(*tw*\ (*l*) + *th*\ (*l*))

Texel (*x*, *y*) of level *L* lies in the line

   *base* + *offset*\ (*L*) + (*y* >> 2) x 2^*tw* + (*x* >> 2)

at byte 4 ((*y* & 3) x 4 + (*x* & 3)) of the line, with red in that byte,
green in the next, then blue and alpha. Line addresses wrap modulo 2^48.

7 Filtering
===========

Each 8-bit channel value *c* is expanded to 16 bits as 257 *c*. The blend of
two 16-bit values with an 8-bit weight is

   lerp(*a*, *b*, *w*) = *a* + floor((*b* - *a*) *w* / 256)

For each channel of a tap, *top* = lerp(*c00*, *c10*, *fx*),
*bottom* = lerp(*c01*, *c11*, *fx*) and the tap value is
lerp(*top*, *bottom*, *fy*), where *cXY* is the channel of texel (*xX*, *yY*).
A one-tap hit returns its tap value. A two-tap hit returns
lerp(*tap at L*, *tap at L* + 1, *f*).

8 Register port
===============

8.1 Protocol
------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them
until ``cfg_ack`` is high. The unit raises ``cfg_ack`` once the access is done,
with ``cfg_rdata`` valid for a read, and holds both until ``cfg_req`` falls.
The host then lowers ``cfg_req``, and the unit lowers ``cfg_ack``. The next
access starts after ``cfg_ack`` is low. Only one access is in progress at a
time.

Every register is in the ``core_clk`` domain, so an access takes a few cycles
of both clocks and waits while the core is in reset. A read of a counter
returns its count at one moment between the rise of ``cfg_req`` and the rise
of ``cfg_ack``.

8.2 Register map
----------------

The following table lists the registers. Addresses are word addresses.
Unlisted addresses read as 0 and ignore writes. Writes to read-only registers
are ignored.

=======  ======================  ====  ===========  ===========================================
Addr     Name                    Type  Reset        Fields
=======  ======================  ====  ===========  ===========================================
0x000    ``ID``                  RO    0x54465501   Unit identifier
0x001    ``CONTROL``             RW    0x00000001   [0] ``INTAKE_EN``: 0 holds ``hit_ready`` low
0x002    ``LOD_BIAS``            RW    0x00000000   [7:0] global LOD bias, s4.4
0x003    ``STATUS``              RO    0x00000000   [0] ``DESC_ERROR``, [1] ``INDEX_LOADED``,
                                                    [2] ``DATA_LOADED``
0x004    ``DESC_INDEX``          RW    0x00000000   [7:0] descriptor index
0x005    ``DESC_DATA0``          RW    0x00000000   Descriptor bits 31:0
0x006    ``DESC_DATA1``          RW    0x00000000   Descriptor bits 63:32
0x007    ``DESC_DATA2``          RW    0x00000000   Descriptor bits 95:64
0x008    ``DESC_DATA3``          RW    0x00000000   Descriptor bits 127:96
0x009    ``DESC_COMMAND``        WO    0x00000000   [0] ``WRITE``, [1] ``READ``; reads as 0
0x010    ``HIT_COUNT``           RO    0x00000000   Hits accepted, wraps
0x011    ``RESULT_COUNT``        RO    0x00000000   Results returned, wraps
0x012    ``L2_REQUEST_COUNT``    RO    0x00000000   L2 requests accepted, wraps
0x013    ``FILL_DROP_COUNT``     RO    0x00000000   Fills dropped, wraps
=======  ======================  ====  ===========  ===========================================

Unused bits read as 0. ``INDEX_LOADED`` is set by a write to ``DESC_INDEX``.
``DATA_LOADED`` is set once each of ``DESC_DATA0`` to ``DESC_DATA3`` has been
written. A core reset clears both, along with every other register.

8.3 Descriptor commands
-----------------------

A write of 1 to ``DESC_COMMAND.WRITE`` writes ``DESC_DATA0`` to
``DESC_DATA3`` into descriptor ``DESC_INDEX``. The command is refused, and
``DESC_ERROR`` is set, when ``INDEX_LOADED`` or ``DATA_LOADED`` is clear or the
descriptor is illegal (Section 4.2). A refused command changes nothing else.
An accepted command clears ``DESC_ERROR``, holds ``hit_ready`` low, lets every
hit already accepted pass the cache lookup, empties the texture cache, writes
the descriptor and then acknowledges. ``hit_ready`` rises again after the
write if ``INTAKE_EN`` is 1.

A write of 1 to ``DESC_COMMAND.READ`` (with ``WRITE`` 0) loads descriptor
``DESC_INDEX`` into ``DESC_DATA0`` to ``DESC_DATA3`` and then acknowledges.
With both bits 1, only the write is done. A read command changes neither
``DESC_ERROR`` nor the load flags.

A descriptor write command in progress at a core reset either writes the
descriptor with ``DESC_ERROR`` clear, or writes nothing and is refused with
``DESC_ERROR`` after the reset, because the reset clears the load flags. The
acknowledge of a write command waits for the drain, which can take as long as
``ret_ready`` holds results back or the L2 holds back fills.

9 Ordering and shared resources
===============================

The following table gives the outcome wherever requests meet on one address or
resource.

==========================================  ========================================================
Case                                        Outcome
==========================================  ========================================================
Results of different hits                   Order is free. Every accepted hit gives exactly one
                                            result.
Hit and a descriptor write to its index     A hit accepted before ``cfg_req`` rises for the command
                                            uses the old descriptor, and one accepted after
                                            ``cfg_ack`` rises uses the new one. A hit accepted in
                                            between may use either.
Hit and a ``LOD_BIAS`` write                The same rule as for a descriptor write.
Hit and a ``CONTROL`` write                 ``INTAKE_EN`` takes effect within 8 cycles of the core
                                            receiving the write, at the latest when ``cfg_ack``
                                            rises.
Two hits on one cached line                 Both read the line. A line is never replaced while an
                                            older tap still needs it.
Misses of several hits on one line          Each miss is requested from the L2 on its own. Nothing
                                            merges them.
Fill for a staging slot not outstanding     Dropped and counted in ``FILL_DROP_COUNT``. This
                                            includes a second fill for one slot
                                            that arrives before the slot is
                                            requested again.
Register access and hit intake              A descriptor read or write takes one cycle from the
                                            intake.
==========================================  ========================================================

10 L2 interface
===============

``l2_req_id`` names one of 64 staging slots. A request is made only when a slot
is free. A slot is outstanding from the edge at which its request is accepted
(``l2_req_valid`` and ``l2_req_ready`` high) until its fill is taken. A fill is
judged against the requests accepted before the edge at which
``l2_fill_valid`` is sampled, so a fill sampled at the edge of the request
transfer, or earlier, is dropped. The L2 never sends a second fill for one
request. A second fill that arrives anyway before the slot is
requested again, including one while the slot is filled but not yet
forwarded, is dropped and counted. Fills may
return in any order, after any delay, and need no ready. The L2 answers every
accepted request once, with the 64 bytes of the requested line address.
One slice's misses may take every staging slot, so a late fill can hold up
every slice until it arrives.

Both sides of the interface belong to the core reset. While ``core_rst_n`` is
low the L2 holds ``l2_req_ready`` low, sends no fill, and discards every
request of this unit that it has accepted and not answered. The unit ignores
``l2_fill_valid`` until its core logic leaves reset (Section 2.3).

11 BVH pass-through
===================

``bvh_out_valid`` equals ``bvh_in_valid`` delayed by exactly two cycles of
``core_clk``. When ``bvh_in_valid`` is sampled high at edge *n*,
``bvh_out_valid`` and ``bvh_out_data`` sampled at edge *n* + 2 equal the
values of ``bvh_in_valid`` and ``bvh_in_data`` sampled at edge *n*. ``bvh_out_data`` is not
defined while ``bvh_out_valid`` is low. The pass-through has no reset and no
back pressure and keeps moving through either reset. ``bvh_out_valid`` is
defined from the third edge after ``bvh_in_valid`` is first driven.

12 Slice partition ports
========================

The four slices are copies of one hardened partition, ``tfu_slice``. Its ports
are internal to the unit and listed here for the partition's own sign-off.
Each data interface carries a valid and its data in one direction and a
one-cycle credit pulse in the other. The sender counts the receiver's free
entries, starting from the credit count after reset, and sends only while that
count is above zero.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
``core_clk``           in    1      Core clock
``core_rst_n``         in    1      Core reset, active low, synchronous, from the top
``scan_en``            in    1      Scan enable
``scan_in``            in    8      Scan chain inputs
``scan_out``           out   8      Scan chain outputs
``dist_valid``         in    1      Hit or clear token valid
``dist_clear``         in    1      1 for a clear token, which carries no hit
``dist_data``          in    256    Hit and descriptor fields (Section 12.1)
``dist_credit``        out   1      One intake entry freed (4 credits)
``dist_clear_done``    out   1      A clear token has emptied the tags
``miss_valid``         out   1      Line request valid
``miss_addr``          out   48     Line address
``miss_credit``        in    1      One top miss entry freed (4 credits)
``fill_valid``         in    1      Fill valid, in the order of the slice's misses
``fill_data``          in    512    Line data
``fill_credit``        out   1      Fill buffer freed (1 credit)
``tex_valid``          out   1      Result valid
``tex_data``           out   96     Result (Section 4.3)
``tex_credit``         in    1      One top return entry freed (4 credits)
=====================  ====  =====  ==================================================

A clear token passes the slice in order behind every hit sent before it. When
it reaches the tag stage, every valid bit of the tags is cleared, and
``dist_clear_done`` pulses once. Hits behind it see an empty cache.

Between two clear tokens, every hit of one texture index carries the same
descriptor fields (hit word bits 255:194).

12.1 Slice hit word
-------------------

=========  ======================================================  ==========
Bits       Field                                                   Format
=========  ======================================================  ==========
183:0      Hit record bits 183:0                                   Section 4.1
193:184    Sum of per-hit, descriptor and register LOD biases      s6.4
241:194    Line address of level 0                                 unsigned
245:242    *lw*                                                    0 to 11
249:246    *lh*                                                    0 to 11
253:250    *max_level*                                             0 to 11
254        u mode
255        v mode
=========  ======================================================  ==========
