.. ===========================================================================
.. protocol_models.rst  Model checking of the miss and fill protocol
.. ===========================================================================

=================================
Lilypad-TFU Protocol Models
=================================

1 Design
========

The miss, staging and fill ordering of Lilypad-TFU is checked by two Murphi
models before the cache RTL is written. The message model
(``model/murphi/tfu_fill_protocol.m``) covers the slices, the top's miss
arbiter, the staging slots, fill forwarding and the L2, with every message
taken as an atomic step. The tag pipeline model
(``model/murphi/tfu_tag_pipeline.m``) covers one slice and one mip parity
cycle by cycle, from the tag read to the bank read at the reorder queue head.
Both models use the names of the Lilypad-TFU Implementation Plan, Sections 5
and 6, and of the Lilypad-TFU Interface Specification, Sections 10 and 12.

The models are checked by ``make model`` (outside CI), which runs
``model/murphi/run.sh``. The script needs the Debian package ``rumur``,
compiles each generated verifier with ``-O2 -mcx16`` and runs it with two
threads. Fields that hold no value in a state (empty stages, free slots,
popped entries) are undefined so that they do not multiply the state count.

2 Message model
===============

2.1 Scope
---------

Each slice sends its misses in order into its own miss FIFO at the top,
limited by its miss credits. The round-robin arbiter moves the oldest miss of
the next slice with a waiting miss into any free staging slot, records the
slot in the slot table and in the slice's slot list, and holds the request
until the L2 accepts it. The L2 returns fills in any order. A fill is written
to its slot, and the top forwards the oldest slot of a slice once that slot
is filled and the slice's fill credit is held. The slice writes the fill to
its banks and returns the credit. The slot is freed when it is forwarded.

The following table gives the sizes that were checked. They are the smallest
at which two slices compete for slots and credits.

=======================  =========  ===========
Item                     Checked    Design
=======================  =========  ===========
Slices                   2          4
Staging slots            3          64
Misses per slice         2          unbounded
Miss credits per slice   1          4
Fill credits per slice   1          1
Core resets              1          any
Stray fills              1          any
=======================  =========  ===========

A core reset is taken in three steps. When ``core_rst_n`` falls, the L2
accepts nothing more, sends no fill and discards every accepted request that
it has not answered, while the unit still runs until the reset has passed its
synchronizer. The unit then clears every slot, list, FIFO, credit and counter
in one step, and a fill that reaches it while it is held in reset is ignored
and not counted. The slices restart their misses after the reset, and every
line carries the number of resets before its miss, so that a stale fill is
seen as wrong data.

2.2 Checks
----------

A message that its receiver does not expect stops the check with an error.
This covers a miss into a full FIFO, a fill into a full fill buffer or with
no miss outstanding, a credit above its reset value, a second request for one
slot, and a forward over a fill still on its way. The following properties
are also checked.

=====================================  ===================================================
Property                               Statement
=====================================  ===================================================
Ownership                              A slot in use is in exactly one slot list, that of
                                       the slice whose miss it holds
Order                                  Every slot list is in the order of its slice's
                                       misses
Data                                   A filled slot holds the line of its request, and a
                                       slice receives exactly the line of its next miss
L2 requests                            Every request held by the L2 belongs to a slot
                                       that is outstanding for the same line
Credits                                Miss and fill credits, held or in flight, add up
                                       to their reset values
Deadlock                               From every state the unit can drain to idle
=====================================  ===================================================

3 Tag pipeline model
====================

3.1 Scope
---------

A lookup enters the read stage at a clock edge, where the tag array is read
before any write of that edge lands. The registered tags are compared in the
next cycle, so a compare can miss the tag writes of the two cycles before it.
The two-entry bypass holds the last two tag writes and overrides the read tags
for the same set and way, newest first. A hit updates the LRU bit. A miss
takes the first invalid way (way 0 first), else the LRU way, writes the tag,
sets the valid bit, updates the LRU bit, sends its line to the miss path and
marks its lookup as the fill owner. The clear token clears the valid bits, the
LRU bits and the bypass when it reaches the compare stage.

A tap is allocated one reorder queue entry at its first lookup, and its later
lookups join that entry. The only stall is the one the plan states, so the
compare stage stops a tap's first lookup while the queue is full. Fullness is
taken before a head pop of the same cycle. The head waits until every owned
line of its tap has been written from the fill buffer (four cycles for each
line) and then reads the banks and leaves. Fills reach the fill buffer in
miss order after any delay, one at a time, and the buffer is freed after the
last bank write of its line.

The following table gives the sizes that were checked.

=======================  =========  ===========
Item                     Checked    Design
=======================  =========  ===========
Sets per parity          1          32
Ways                     2          2
Distinct tiles           3          any
Reorder queue entries    2          64
Lookups per tap          1 or 2     1 to 4
Clear tokens             1          any
Fill write cycles        4          4
=======================  =========  ===========

3.2 Checks
----------

A bank line holds the tile of its fill and the number of clears before its
miss. The following properties are checked.

=====================================  ===================================================
Property                               Statement
=====================================  ===================================================
Data                                   Every tap reads, at the head, the line of each
                                       tile that it looked up
No early overwrite                     No tap reads a line that a younger miss has
                                       started to overwrite
No self eviction                       A miss never takes a way that an earlier lookup of
                                       the same tap uses
Clear                                  No tap behind a clear token reads a line cached
                                       before it
Tag read                               No valid way is compared against a tag that the
                                       read and the bypass both miss
Fill order                             Each fill matches the lookup that owns it, and
                                       owner flags equal outstanding misses and fills
Queue                                  No allocation into a full queue
Deadlock                               From every state the pipeline can drain
=====================================  ===================================================

4 Results
=========

Both models pass at the sizes of Sections 2.1 and 3.1. The following table
gives the runs.

=======================  ==========  =========  ========
Model                    States      Time (s)   Result
=======================  ==========  =========  ========
Message model            357,418     10         pass
Tag pipeline model       1,884,685   173        pass
=======================  ==========  =========  ========

Each check was seen to fail on a broken copy of its model. The following
table lists the copies that ``run.sh`` builds, each of which must stop with an
error.

===================================  ==================================================
Change                               Error reported
===================================  ==================================================
L2 answers a request after a reset   L2 holds a request of no outstanding slot
Stray fill for an outstanding slot   Filled slot holds a line it did not request
Forward without a fill credit        Fill forwarded over a fill still on its way
Core reset leaves the slots          Fill arrives with no miss outstanding
Stray fill judged after sampling     Filled slot holds a line it did not request
One bypass entry                     Valid way compared against an unknown tag
No LRU update on a hit               Tap evicts its own earlier tile
Clear keeps the valid bits           Valid way compared against an unknown tag
Head reads before its fill           Tap reads a line that is not written
No stall when the queue is full      Allocation into a full reorder queue
===================================  ==================================================

4.1 Stray fill and slot allocation
----------------------------------

The first form of the message model judged a fill against the slot table
when the fill reached the table. It failed in four steps: slice 0 misses, the
arbiter places the miss in free slot 0, the L2 sends a fill for slot 0 that
answers no request, and the L2 accepts the request for slot 0. The stray fill
is then written as the data of slot 0, slice 0 receives a line that it did
not ask for, and the true fill is dropped. A slot must therefore count as
outstanding only from the edge at which the L2 accepts its request
(``l2_req_valid`` and ``l2_req_ready`` high), and a fill must be judged
against the requests accepted before the edge at which ``l2_fill_valid`` is
sampled. The model passes with this rule.

A second fill for one slot is dropped while the slot is filled or free. Once
the slot has been requested again, a late second fill cannot be told from the
answer to the new request, so the L2 must not send it.

4.2 Bypass clear
----------------

Clearing the bypass at a clear token is not needed for correctness. With the
clear of the bypass removed, the model still passed (2,004,874 states),
because a bypass entry only matters for a valid way and every write that sets
a valid bit also enters the bypass. The reverse does not hold. Clearing the
bypass without clearing the valid bits lets a lookup compare a valid way
against a tag that neither the read nor the bypass holds.

5 Limits
========

The message model leaves out the slice's own pipeline, treats the four bank
writes as one step and has one miss credit per slice, so the full miss FIFO
of four entries is not exercised. It takes the top and the slices into reset
together. The slice leaves reset one cycle after the top because of its own
reset register, so the top must send nothing on a slice interface in its
first cycle out of reset. No miss or fill can be outstanding then, but a hit
on ``dist_valid`` would be lost while its credit is spent.

The tag pipeline model runs in one set, so the set match of the bypass is not
exercised. A tap of four lookups holds at most two tiles per set, and sets do
not share valid, LRU or way state, so the two-lookup taps in one set cover the
self-eviction case. The model has no core reset, no output back pressure and
no miss credit delay beyond an arbitrary fill delay. With three queue entries,
two sets and four tiles, the check exceeded 16 million states without
finishing in five minutes.
