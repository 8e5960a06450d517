.. ===========================================================================
.. 002_plain_gplace.rst  Plain global placement in place of timing-driven
.. ===========================================================================

===================================
Run 002: Plain global placement
===================================

1 Change
========

Global placement was run without its timing-driven mode, and timing repair
was left to the placement stage after it. Both levels were placed again from
the scan database of run 001.

2 Result
========

The following table compares the two runs.

==========  ==================  =============  ==============  =============
Level       Run 001 WNS         Run 001 TNS    Run 002 WNS     Run 002 TNS
==========  ==================  =============  ==============  =============
tfu_slice   +47.6 ps            0 ps           +51.6 ps        0 ps
tfu_top     -119.4 ps           -985.8 ps      -20.4 ps        -200.5 ps
==========  ==================  =============  ==============  =============

The pass-through paths closed. The worst top paths then ran through the
staging slot lists:

::

  -20.4 u_bvh.stage2_data_q[386]   bvh_out_data[386]
  -14.9 u_slots.head_q[1][5]       u_slots.head_q[1][0]
  -14.2 u_slots.head_q[1][5]       u_slots.head_q[3][5]

The flow runs plain global placement from here on.
