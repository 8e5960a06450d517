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
on the fill input register. The router's log of the global-route stage
names the cause of 5,340 of them:

::

  [INFO RSZ-9972] Found 6842 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 5340 buffers in 5219 nets.
  [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263.

These are the repair's crosstalk cures, which sharpen the edges of nets into
and over the slices and the memories. No limit of the specification asks for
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
the slice. The hook ``tools/hooks/long_nets.tcl`` now sets it for both
levels.

Trial C also moved the slices' clock branches: they arrive between 175.8
and 201.6 ps against 198.6 to 214.8 ps before, because one delay stage of
the branch balancing is 17 to 28 ps. Flat timing of trial C read a core_clk
spread of 86.2 ps at SS (59.6 ps in run 019), with setup +26.7 ps and hold
+5.0 ps at FF. The spread is within the 100 ps limit, and the balancing was
left as it is.

4 Base accounting
=================

The clean-checkout build of run 021 is identical to trial C. Its accounting
is given below for the top and the slice.

::

  Standard cells of tfu_top in the routed database, by kind and by the stage that added them (cells / um2).
  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  kind                 synthesis      floorplan      pdn            scan           gplace         place          cts            grt            drt            total         
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  synthesized logic    18559 / 3116                                                                                                                           18559 / 3116  
  well taps                                          4090 / 119                                                                                               4090 / 119    
  scan outputs                                                                     2 / 0                                                                      2 / 0         
  port buffers                                                                                    1347 / 174                                                  1347 / 174    
  slew buffers                                                                                    3775 / 462     3 / 0          621 / 145      7 / 1          4406 / 608    
  long-wire buffers                                                                                                             1 / 0                         1 / 0         
  timing buffers                                                                                  5444 / 377     808 / 69       178 / 17                      6430 / 462    
  clock tree                                                                                                     551 / 98                                     551 / 98      
  hold buffers                                                                                                   2913 / 190     758 / 45       88 / 5         3759 / 240    
  resized (area)                                                    7590 / +553                   2472 / +43     4703 / -103    1960 / -18     53 / -1        16778 / +474  
  all                  18559 / 3116   0 / 0          4090 / 119     0 / 553        2 / 0          10566 / 1057   4275 / 253     1558 / 188     95 / 5         39145 / 5292  
  ==================== ============== ============== ============== ============== ============== ============== ============== ============== ============== ==============
  
  Synthesized: 18769 cells, 3132.4 um2.
  Placed without taps and fill: 35055 cells.
  Synthesized cells kept: 18566; sizing grew their area from 3116.3 to 3715.4 um2.
  Cells removed by stage: gplace 9, place 100, cts 840, grt 276.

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

5 Kinds that stay
=================

Placed cells are now 4 x 29,339 + 35,055 = 152,411. The kinds that stay are
needed for these reasons.

- Scan flops. The scan swap grows the flops' area by 553 um2 at the top and
  579 um2 in a slice. Full scan is a requirement.
- Port buffers. The sign-off's electrical check wants a buffer at each input
  that switches: 762 a slice and 1,347 at the top.
- Slew and timing buffers at the top. The fill forwarding register drives
  each of its 512 bits to pins of four slices, about 340 um of wire a bit
  across the 80 um spine, within the slices' 300 ps input budget. The
  distribution bus, the pass-through and the L2 fill inputs, whose wires
  cross a slice on M6 before they reach the spine, cover similar distances.
  A trace of the top's 10,836 slew and timing buffers to their first driver
  puts about 2,560 on the fill forwarding register (five a bit), 1,690 on the
  pass-through, 1,430 on the distribution register, 840 on the L2 fill
  inputs and 620 on the scan enable. The rest were not traced further.
- Hold buffers. In the slice, 2,058 of the 3,218 hold buffers stand before a
  scan flop's SI pin and 1,064 before a D pin. Scan shift paths from one
  flop to the next have almost no logic, and the flow pads every hold end to
  5 ps above the hold uncertainty, which sign-off's extraction reads about
  0.5 ps lower. At the top, 2,055 of 3,759 stand before SI pins. Hold
  buffers are 4.5% of cell area at both levels.
- Clock tree. 587 cells a slice and 551 at the top, with the memories' early
  branch and the slices' own branch.

6 Not done
==========

The slice's slew and timing buffers (2,966) were not traced one by one. The
hold margin of 5 ps in the flow was not lowered, since sign-off's hold slack
is 4.5 ps at the slice with it.
