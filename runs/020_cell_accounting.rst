.. ===========================================================================
.. 020_cell_accounting.rst  Cells by kind and stage, crosstalk repair off
.. ===========================================================================

=============================================
Run 020: Cell accounting and crosstalk repair
=============================================

1 Question
==========

Run 019 placed 4 x 29,339 + 39,308 = 156,664 cells against the
specification's estimate of about 109,000. The top grew from 18,769
synthesized cells to 39,308 placed and the slice from 22,248 to 29,339. This
run counts the cells of both routed databases by kind and by the stage that
added them, finds which kinds are larger than their cause needs, and fixes
the cause in the base flow.

The tables are printed by ``flow/records/cell_accounting.py``, which reads the
synthesized netlist and each stage's DEF. A cell's kind comes from the name
that the stage gave it. The "resized" row is the area change of cells that
a stage gave another master, the flop swap of the scan stage among them.

2 Top of run 019
================

The top's accounting of run 019 is given below.

::

  Standard cells of tfu_top in the routed database, by kind and by the stage that added them (cells / um2).
  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  kind                 synthesis      floorplan      pdn            scan           gplace         place          cts            grt            drt            total         
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  synthesized logic    18738 / 3130                                                                                                                           18738 / 3130  
  well taps                                          4090 / 119                                                                                               4090 / 119    
  scan outputs                                                                     8 / 1                                                                      8 / 1         
  port buffers                                                                                    1335 / 99                                                   1335 / 99     
  slew buffers                                                                                    6638 / 751     3 / 0          5222 / 520     5 / 0          11868 / 1271  
  long-wire buffers                                                                               15 / 1         19 / 1         9 / 1          1 / 0          44 / 4        
  timing buffers                                                                                  2711 / 247     319 / 36       178 / 12                      3208 / 295    
  clock tree                                                                                                     562 / 96                                     562 / 96      
  hold buffers                                                                                                   2615 / 168     798 / 47       132 / 8        3545 / 222    
  resized (area)                                                    7590 / +553                   1824 / +19     4820 / -29     6414 / -94     123 / -0       20771 / +449  
  all                  18738 / 3130   0 / 0          4090 / 119     0 / 553        8 / 1          10699 / 1117   3518 / 273     6207 / 486     138 / 8        43398 / 5686  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  
  Synthesized: 18769 cells, 3132.4 um2.
  Placed without taps and fill: 39308 cells.
  Synthesized cells kept: 18745; sizing grew their area from 3129.9 to 3702.2 um2.
  Cells removed by stage: gplace 9, place 18, cts 163, grt 104.

Slew buffers were the largest kind, 11,868 cells. A trace from each buffer
back to its first driver that is not a repair buffer put 4,141 of them on the
fill forwarding register (``u_fill.fill_data_q``, 512 bits to four slices),
1,776 on the distribution register, 932 on the pass-through stages and 614
on the fill input register. The log of the global-route stage names the
repair's crosstalk cures as the cause of 5,340 of them: 6,842 nets into or
over the hardened blocks were judged to need sharper edges, and 5,219 of
them got buffers. The excerpt is kept with the tool notes
(``tools/logs/crosstalk_buffers.txt``).

These cures sharpen the edges of nets into and over the slices and the
memories. No limit of the specification asks for
them, and the sign-off timing does not analyze crosstalk. The placement stage
ran the same cures, with its buffers named as slew buffers.

3 Trials
========

Three top layouts were run from the floorplan on, with the slice unchanged.
They are given in the following table.

=====  ===========================================  ==========  ===========  =============================
Trial  Change                                       Placed      Flow setup   Detailed route
=====  ===========================================  ==========  ===========  =============================
019    none                                         39,308      +13.9 ps     clean
A      nets over 60 um held to M6 and M7            40,262      +21.7 (grt)  279,214 violations
B      nets over 60 um held to M4 to M7             38,829      +14.7 (grt)  108,924 violations
C      crosstalk cures off                          35,055      +32.9 ps     clean
=====  ===========================================  ==========  ===========  =============================

Holding the long nets to the upper layers (A, B) crowded M6 and M7 over the
slices, which carry the pass-through and the port wires, and the spine's M4
and M5, and neither route closed. Turning the cures off (C) removed 4,253
cells and 398 um2 of cell area, and the flow's setup slack grew by 19 ps
because the buses lost their extra buffer stages. The slice's routed DEF of
trial C is identical to that of run 019, so the setting changes nothing in
the slice. The hook ``tools/hooks/long_nets.tcl`` set it for both levels
until the sign-off of section 4.

Trial C also moved the slices' clock branches: they arrive between 175.8
and 201.6 ps against 198.6 to 214.8 ps before, because one delay stage of
the branch balancing is 17 to 28 ps. Flat timing of trial C read a core_clk
spread of 86.2 ps at SS (59.6 ps in run 019).

4 Trial C at sign-off
=====================

A clean-checkout ``make signoff`` of trial C (commit 25f41c4) gave SIGNOFF
PASS for the slice and failed the top's electrical check:

::

  fail slew/func/SS: 4 pins over; worst input1160/A 0.1549 ns (at most 0.15), input504/A 0.1517 ns (at most 0.15)

Run 019 read 129.8 ps at worst there. The four pins are input buffers in
the spine whose nets come 108 um across an east slice on M6 from their pins.
Their length and buffers are the same in both layouts. In sign-off's
parasitics, 24.5 of the 27.5 fF of ``l2_fill_data[40]`` is coupling to the
two neighbouring wires over their whole length. Besides buffers, the cures
keep wires over the slices apart, which sign-off's extraction rewards, and
the flow's own extraction read 125 ps on the same nets. The own scan check
of that run also failed on two chains that ran through a clock inverter
that timing repair had used as a data inverter. The trace now takes
``CKINVDC`` cells as inverters; the shift simulation had flushed both
chains.

Two more trials followed. A rule of double spacing on the port nets over
the slices, with the cures off, left 1,166 limit faults and -44.6 ps at
global route. The cures off at placement and on from global route gave
40,960 placed cells and +11.0 ps of flow setup slack, more cells than run
019.

The cures are therefore on again at both levels, and the base is the
layout of run 019. The clean-checkout run 021 rebuilt it with DEFs equal
byte for byte to those of run 019.

5 Base accounting
=================

The base accounting is given below for the top and the slice.

::

  Standard cells of tfu_top in the routed database, by kind and by the stage that added them (cells / um2).
  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  kind                 synthesis      floorplan      pdn            scan           gplace         place          cts            grt            drt            total         
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  synthesized logic    18738 / 3130                                                                                                                           18738 / 3130  
  well taps                                          4090 / 119                                                                                               4090 / 119    
  scan outputs                                                                     8 / 1                                                                      8 / 1         
  port buffers                                                                                    1335 / 99                                                   1335 / 99     
  slew buffers                                                                                    6638 / 751     3 / 0          5222 / 520     5 / 0          11868 / 1271  
  long-wire buffers                                                                               15 / 1         19 / 1         9 / 1          1 / 0          44 / 4        
  timing buffers                                                                                  2711 / 247     319 / 36       178 / 12                      3208 / 295    
  clock tree                                                                                                     562 / 96                                     562 / 96      
  hold buffers                                                                                                   2615 / 168     798 / 47       132 / 8        3545 / 222    
  resized (area)                                                    7590 / +553                   1824 / +19     4820 / -29     6414 / -94     123 / -0       20771 / +449  
  all                  18738 / 3130   0 / 0          4090 / 119     0 / 553        8 / 1          10699 / 1117   3518 / 273     6207 / 486     138 / 8        43398 / 5686  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  
  Synthesized: 18769 cells, 3132.4 um2.
  Placed without taps and fill: 39308 cells.
  Synthesized cells kept: 18745; sizing grew their area from 3129.9 to 3702.2 um2.
  Cells removed by stage: gplace 9, place 18, cts 163, grt 104.

::

  Standard cells of tfu_slice in the routed database, by kind and by the stage that added them (cells / um2).
  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  kind                 synthesis      floorplan      pdn            scan           gplace         place          cts            grt            drt            total         
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  synthesized logic    21716 / 3600   11 / 3                                                                                                                  21727 / 3603  
  tie cells            2 / 0                                                                      72 / 3                                                      74 / 3        
  well taps                                          2758 / 80                                                                                                2758 / 80     
  scan outputs                                                                     4 / 0                                                                      4 / 0         
  port buffers                                                                                    762 / 56                                                    762 / 56      
  slew buffers                                                                                    786 / 137      3 / 0          8 / 1                         797 / 138     
  long-wire buffers                                                                               1 / 0                                                       1 / 0         
  timing buffers                                                                                  1844 / 154     325 / 28                                     2169 / 183    
  clock tree                                                                                                     587 / 111                                    587 / 111     
  hold buffers                                                                                                   3217 / 217     1 / 0                         3218 / 217    
  resized (area)                                                    7943 / +579                   3110 / +21     2126 / -35     1396 / -1                     14575 / +565  
  all                  21718 / 3600   11 / 3         2758 / 80      0 / 579        4 / 0          3465 / 372     4132 / 322     9 / 0          0 / 0          32097 / 4956  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  
  Synthesized: 22237 cells, 3652.2 um2.
  Placed without taps and fill: 29339 cells.
  Synthesized cells kept: 21730; sizing grew their area from 3599.9 to 4195.3 um2.
  Cells removed by stage: gplace 8, place 500, cts 123.

6 Kinds that stay
=================

Placed cells are 4 x 29,339 + 39,308 = 156,664. The kinds stay for these
reasons.

- Scan flops. The scan swap grows the flops' area by 553 um2 at the top and
  579 um2 in a slice. Full scan is a requirement.
- Port buffers. The sign-off's electrical check wants a buffer at each input
  that switches: 762 a slice and 1,335 at the top.
- Slew buffers at the top, 11,868. About 5,340 come from the crosstalk cures
  at global route and about 2,900 at placement (trial C), on the nets into
  and over the slices. The cures also space the wires over the slices, which
  holds the port inputs' slew under the limit at sign-off (section 4). The
  rest are on the long buses: the fill forwarding register drives each of
  its 512 bits to pins of four slices, about 340 um of wire a bit across the
  80 um spine, and the distribution bus, the pass-through and the L2 fill
  inputs cover similar distances.
- Timing buffers, 3,208 at the top and 2,169 in a slice, on the same buses
  and the slices' port paths within their 300 ps budgets.
- Hold buffers. In the slice, 2,058 of the 3,218 hold buffers stand before a
  scan flop's SI pin and 1,064 before a D pin. Scan shift paths from one
  flop to the next have almost no logic, and the flow pads every hold end to
  5 ps above the hold uncertainty, which sign-off's extraction reads about
  0.5 ps lower.
- Clock tree. 587 cells a slice and 562 at the top, with the memories' early
  branch and the slices' own branch.

7 Not done
==========

The slice's slew and timing buffers (2,966) were not traced one by one. The
hold margin of 5 ps in the flow was not lowered, since sign-off's hold slack
is 4.5 ps at the slice with it. No trial kept the cures' spacing of the
wires over the slices without their buffers.
