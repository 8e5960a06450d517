.. ===========================================================================
.. 003_second_repair.rst  Second timing repair after legalization
.. ===========================================================================

==================================
Run 003: Second timing repair
==================================

1 Change
========

A full rebuild after run 002 gave the top -68.4 ps, with every failing path
in the staging slot lists. The first repair reached its target on estimated
places, and legalization took the slack back. A second ``repair_timing``
after ``detailed_placement``, followed by a final legalization, was added to
the placement stage. Raising the repair margin to 30 ps made the result
worse (-99.2 ps) and was not kept.

2 Result
========

The following table gives the top before and after the change on the same
global placement, and the figures of the full rebuild that followed.

==========================  ===========  ===========  ==========
Top level                   WNS          TNS          Hold
==========================  ===========  ===========  ==========
One repair round            -68.4 ps     -1,075.1 ps  -1.5 ps
Two repair rounds           -43.4 ps     -521.2 ps
Full rebuild, two rounds    -4.6 ps      -11.0 ps     -3.9 ps
Slice, full rebuild         +38.1 ps     0 ps         -4.7 ps
==========================  ===========  ===========  ==========

Both levels meet the placement goal of -47 ps. The remaining top misses are
RTL paths of 24 to 26 cells, all from ``u_slots.head_q[*]`` through the
lookup of ``outstanding_q[head_q[s]]``, the slice choice and
``forward_next`` back into ``head_q[*]``. Holding a registered "head fill has
arrived" flag for each slice would cut that loop. The slice's worst path is
``u_front.u_lod.s3_shift[3]`` to ``u_front.u_lod.s4_index[*]`` (17 cells),
with 38 ps to spare.

3 Not checked
=============

Timing is before the clock tree, with ideal clocks. The SLVT share is 14.1%
in the slice and 14.9% at the top.
