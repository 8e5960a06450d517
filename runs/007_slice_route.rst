.. ===========================================================================
.. 007_slice_route.rst  Slice clock tree, routing and GDS at two channels
.. ===========================================================================

==================================
Run 007: Slice to routed GDS
==================================

1 Outline
=========

The first synthesis at FILTER_CHANNELS = 2 gave 22,260 cells with 3,655 um2
of cell area. With the 3,481 um2 of macros at 52% utilization and the fixed
height of 129.6 um, the slice is 105.948 um wide, against 110.646 um from the
four-channel count. The pin edge keeps two M4 tracks a pin and the 15 um
macro-free strip.

2 Memory clock branch
=====================

The memory clock pins are taken off the net before the tree is built and are
hung afterwards on a branch of their own, so that the memories are clocked
about 60 ps ahead of the registers at SS. The first try fed one buffer per
memory from the nearest ungated tree net. The new buffers loaded the nets that
feed the clock gates, the memories arrived 10 to 23 ps after the registers,
and hold repair needed 5,064 buffers (8.3% of cell area).

The branch now starts from a second root buffer beside the tree root. Each
group of like memories in one quarter of the slice has a launch buffer at the
root, relays every 40 um, a group buffer and one buffer per memory. Delay
stages in front of the first relay bring each group to its target. A memory
clock pin loads 25 fF, so the buffers that drive the pins are BUFx8 and
BUFx16f. The delay cells HB1 to HB4 are freed for hold repair only, where one
of them replaces three or four buffers on a port input.

The following table gives the arrival at SS after the tree, against a register
mean of 262.8 ps.

================================  ============  ==========
Memory group                      Arrival (ps)  Early (ps)
================================  ============  ==========
Queue register files              191 to 194    69 to 71
Tag register files                194 to 199    64 to 69
Banks 2 to 3 and 6 to 7           197 to 225    38 to 66
Banks 0 and 1 (north-west)        287           -24
================================  ============  ==========

The north-west banks are reached only round the macros, on M4 and M5 of the
channel, so their branch ends late even without delay stages. Hold repair
covers their inputs.

3 Router access
===============

Detailed routing first stopped on pin access, with 508 pins of the register
files reported without an access point (the excerpt is in
``tools/logs/route_pin_access.txt``).

The stacked register files stood at 101.6, 84.8 and 28.0 um, which are off
the M4 pitch of 0.048 um. The floorplan now snaps each stack to the pitch. The
south pair then left a gap of 0.032 um, which broke M4 spacing once, so the
south tag file stands one pitch higher, at 28.080 um.

4 Result
========

The following table gives the slice at each stage. Timing at 6_final is on
extracted parasitics, the earlier stages on estimates.

===========  =========  =========  =========  ========  =====  ======  ==========
Stage        Setup SS   Hold SS    Hold FF    Overflow  DRC    Cells   Area (um2)
===========  =========  =========  =========  ========  =====  ======  ==========
3_2_place    +44.2 ps   -4.7 ps    (ideal)                     24,879  4,480.3
4_1_cts      +24.2 ps   +15.9 ps   +6.3 ps                     29,013  4,820.8
5_1_grt      +31.1 ps   +8.0 ps    +4.1 ps    0                29,484  4,855.0
6_final      +28.1 ps   +6.1 ps    +4.1 ps    0         0      29,306  4,838.9
===========  =========  =========  =========  ========  =====  ======  ==========

Hold buffers take 5.3% of cell area and SLVT cells 13.5% of cells. The register
clock arrival spreads over 25.8 ps at SS and 15.8 ps at FF, and no slew,
capacitance or fanout limit is broken after extraction.

5 Not checked
=============

Sign-off was not run on this layout. The GDS holds the fake memories as empty
cells.
