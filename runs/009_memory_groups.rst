.. ===========================================================================
.. 009_memory_groups.rst  Slice memory clock groups by facing pair
.. ===========================================================================

=====================================
Run 009: Memory clock groups by pair
=====================================

1 Change
========

In run 007 the memory groups were cut by quarter of the slice, around the
centre of all memory clock pins. Bank 2 then shared a group with banks 0 and
1, and the north-west group arrived 24 ps after the registers. Like memories
in one half now share a group only when their clock pins lie within 12 um of
each other, which keeps each facing pair of banks together. Relays stand
every 60 um in place of 40 um, which saves one buffer stage on the longest
branch.

2 Result
========

The following table compares the slice before and after the change, on the
same placement.

=========================  ==============  ==============
Figure                     Run 007         Run 009
=========================  ==============  ==============
Banks 0 and 1, early by    -24 ps          +21 ps
Other memories, early by   38 to 71 ps     54 to 69 ps
Setup SS (6_final)         +28.1 ps        +29.9 ps
Hold SS (6_final)          +6.1 ps         +7.3 ps
Hold FF (6_final)          +4.1 ps         +3.2 ps
Hold buffer area           5.26%           5.17%
Router DRC                 0               0
=========================  ==============  ==============

Every memory is now clocked ahead of the register mean. With 60 um relays the
estimate before routing shows two group inputs up to 4 ps over the clock slew
limit of 60 ps. After extraction they are within the limit.

3 Not kept
==========

Feeding far groups from an upper net of the register tree, chosen by an
estimate of 25 ps a buffer, was tried first. The estimate missed by about
35 ps, the queue and tag files then arrived only 23 to 33 ps early, bank 2
came 26 ps late, and hold buffers rose to 5.5% of cell area. The branch keeps
its own root.
