.. ===========================================================================
.. 022_b0_before.rst  Base database timed under the B0 limits
.. ===========================================================================

=====================================
Run 022: B0 before-figures of the base
=====================================

1 Method
========

The frozen base of run 021 was timed at SS and FF in both modes, one
session each, under the base constraints and under the B0 constraints
(``constraints/b0/``, which read the base files unchanged and then set 10 ps
of hold uncertainty on every clock and 110 ps of data transition). Each
level was timed with its slices as their Liberty views, and the flat unit
with both netlists and one SPEF for each slice copy. The parasitics are
those of the sign-off run of each level. The tables below are printed by
``make timing_a0_base timing_a0_b0 TIMING_PARASITICS=signoff``, and the
second class table with ``TIMING_HOLD_LIMIT_PS=5``.

2 Under the base limits
=======================

::

  ===== ===== ====== ========= ========== ============= ======================== ===============
  part  mode  corner setup WNS worst hold hold ends < 0 worst transition / limit pins over limit
  ===== ===== ====== ========= ========== ============= ======================== ===============
  slice func  SS     35.7      10.4       0             53.7 / 60.0              0              
  slice func  FF     412.7     4.5        0             50.6 / 60.0              0              
  slice shift SS     5655.7    10.4       0             53.7 / 60.0              0              
  slice shift FF     5804.0    4.5        0             50.6 / 60.0              0              
  top   func  SS     57.6      14.4       0             54.8 / 60.0              0              
  top   func  FF     205.2     4.8        0             47.3 / 60.0              0              
  top   shift SS     702.8     14.4       0             54.8 / 60.0              0              
  top   shift FF     821.5     4.8        0             47.3 / 60.0              0              
  flat  func  SS     35.7      10.4       0             54.8 / 60.0              0              
  flat  func  FF     198.4     4.5        0             50.6 / 60.0              0              
  flat  shift SS     702.8     10.4       0             54.8 / 60.0              0              
  flat  shift FF     821.5     4.5        0             50.6 / 60.0              0              
  ===== ===== ====== ========= ========== ============= ======================== ===============

3 Under the B0 limits
=====================

::

  ===== ===== ====== ========= ========== ============= ======================== ===============
  part  mode  corner setup WNS worst hold hold ends < 0 worst transition / limit pins over limit
  ===== ===== ====== ========= ========== ============= ======================== ===============
  slice func  SS     35.7      5.4        0             126.3 / 110.0            93             
  slice func  FF     412.7     -0.5       1             50.6 / 60.0              0              
  slice shift SS     5655.7    5.4        0             126.3 / 110.0            93             
  slice shift FF     5804.0    -0.5       1             50.6 / 60.0              0              
  top   func  SS     57.6      9.4        0             130.1 / 110.0            39             
  top   func  FF     205.2     -0.2       2             110.6 / 110.0            1              
  top   shift SS     702.8     9.4        0             130.1 / 110.0            39             
  top   shift FF     821.5     -0.2       2             110.6 / 110.0            1              
  flat  func  SS     35.7      5.4        0             130.1 / 110.0            411            
  flat  func  FF     198.4     -0.5       4             110.6 / 110.0            1              
  flat  shift SS     702.8     5.4        0             130.1 / 110.0            411            
  flat  shift FF     821.5     -0.5       4             110.6 / 110.0            1              
  ===== ===== ====== ========= ========== ============= ======================== ===============

Under the B0 limits, hold fails at one scan shift end in the slice
(-0.5 ps, four ends in the flat unit) and at two hit input ends of the top
(-0.2 ps). The flow padded every hold end to 5 ps above the base
uncertainty, which is why so few fail. Hold inside a slice reads the same
flat as alone here (-0.5 ps).

Failing hold ends by class, with the setup slack at the same ends:

::

  ===== ===== ====== =========== ==== ========== =========== ============
  part  mode  corner class       ends worst hold least setup median setup
  ===== ===== ====== =========== ==== ========== =========== ============
  slice func  FF     scan shift  1    -0.5       847.0       847.0       
  slice shift FF     scan shift  1    -0.5       9910.0      9910.0      
  top   func  FF     port inputs 2    -0.2       386.8       386.9       
  top   shift FF     port inputs 2    -0.2       5869.8      5869.9      
  flat  func  FF     scan shift  4    -0.5       847.0       847.0       
  flat  shift FF     scan shift  4    -0.5       9910.0      9910.0      
  ===== ===== ====== =========== ==== ========== =========== ============

The ends within 5 ps of failing show where the raised margin lands. Their
classes and the setup slack at the same ends are given below.

::

  ===== ===== ====== ==================== ==== ========== =========== ============
  part  mode  corner class                ends worst hold least setup median setup
  ===== ===== ====== ==================== ==== ========== =========== ============
  slice func  FF     scan shift           1244 -0.5       519.4       848.0       
  slice func  FF     register to register 65   0.3        830.6       837.8       
  slice shift FF     scan shift           1244 -0.5       5882.4      9911.0      
  slice shift FF     register to register 65   0.3        9893.6      9900.8      
  top   func  FF     pass-through         1    4.7        331.1       331.1       
  top   func  FF     register to SRAM     11   3.8        720.9       721.4       
  top   func  FF     port inputs          95   -0.2       283.6       383.3       
  top   func  FF     scan shift           600  2.3        830.2       847.9       
  top   func  FF     register to register 51   2.9        841.6       842.7       
  top   shift FF     pass-through         1    4.7        5864.1      5864.1      
  top   shift FF     register to SRAM     11   3.8        9783.9      9784.4      
  top   shift FF     port inputs          95   -0.2       5861.6      5866.3      
  top   shift FF     scan shift           600  2.3        9893.2      9910.9      
  top   shift FF     register to register 51   2.9        9904.6      9905.7      
  flat  func  FF     register to SRAM     11   3.8        720.9       721.4       
  flat  func  FF     port inputs          30   2.9        376.0       378.6       
  flat  func  FF     scan shift           5568 -0.5       830.2       848.0       
  flat  func  FF     register to register 311  0.3        830.6       841.3       
  flat  shift FF     register to SRAM     11   3.8        9783.9      9784.4      
  flat  shift FF     port inputs          30   2.9        5859.0      5861.6      
  flat  shift FF     scan shift           5568 -0.5       9893.2      9911.0      
  flat  shift FF     register to register 311  0.3        9893.6      9904.3      
  ===== ===== ====== ==================== ==== ========== =========== ============

Scan shift ends dominate (1,244 in a slice, 600 at the top), with setup
slack of 519 ps and more in functional mode. The pass-through has one end
within 5 ps (+4.7 ps hold, 331 ps setup), and no SRAM-to-register end comes
within 5 ps, since the memories are clocked ahead of their registers and
their outputs start with a long clock-to-output. The register-to-SRAM ends
at the top keep 721 ps of setup. Every class has setup slack to spare at
the ends that hold reaches.

4 Transitions
=============

Pins over 110 ps, by driver and routed net length:

::

  ===== ===== ====== ========== ========== ==== =====
  part  mode  corner driver     net length pins worst
  ===== ===== ====== ========== ========== ==== =====
  slice func  SS     delay cell 0-25 um    93   126.3
  slice shift SS     delay cell 0-25 um    93   126.3
  top   func  SS     buffer     100-200 um 4    117.8
  top   func  SS     input port 100-200 um 35   130.1
  top   func  FF     buffer     100-200 um 1    110.6
  top   shift SS     buffer     100-200 um 4    117.8
  top   shift SS     input port 100-200 um 35   130.1
  top   shift FF     buffer     100-200 um 1    110.6
  flat  func  SS     buffer     unknown    4    117.8
  flat  func  SS     delay cell unknown    372  126.3
  flat  func  SS     input port unknown    35   130.1
  flat  func  FF     buffer     unknown    1    110.6
  flat  shift SS     buffer     unknown    4    117.8
  flat  shift SS     delay cell unknown    372  126.3
  flat  shift SS     input port unknown    35   130.1
  flat  shift FF     buffer     unknown    1    110.6
  ===== ===== ====== ========== ========== ==== =====

In the slice, 93 delay cells (HB1xp67) that drive about 5 fF switch in up
to 126 ps at SS. At the top, 35 input buffers stand in the spine at the end
of port nets that cross an east or west slice on M6 for about 108 um, and
read up to 130 ps. Four buffers drive nets of 100 to 200 um.

5 Not run
=========

The typical corner was not timed under the B0 limits. The transition column
names the pin nearest its limit, which under the base limits is a clock pin
(60 ps limit), not the slowest data pin.
