.. ===========================================================================
.. 004_filter_channels.rst  Placed slice size against FILTER_CHANNELS
.. ===========================================================================

=====================================
Run 004: Filter width and slice size
=====================================

1 Result
========

The slice was synthesized and placed at each accepted filter width, with the
flow of run 001. The plan sets FILTER_CHANNELS to the width whose placed cell
count is nearest 24,000.

The following table gives the placed counts.

================  ============  =========  ==========
FILTER_CHANNELS   Placed cells  Cell area  WNS
================  ============  =========  ==========
4                 27,707        4,822 um2  +47.6 ps
3                 26,262        4,642 um2  +38.6 ps
2                 25,046        4,513 um2  +43.8 ps
================  ============  =========  ==========

A width of 2 is nearest 24,000, at the cost of half the tap rate, and is
now the RTL default. At 2 each slice filters one tap every two cycles, which
is exactly the all-hit trilinear load of one hit per four cycles per slice.
The testbench's workload run with the width at 2 still printed
``FIGURE hits_per_kcycle 1000`` (goal 995), and the misses and back-pressure
runs passed.
