.. ===========================================================================
.. 016_top_grid_clock_scan.rst  Top grid, slice clock branch and scan
.. ===========================================================================

=====================================
Run 016: Top grid, clock and scan
=====================================

1 Result
========

The top was rebuilt from synthesis with three changes and given to the whole
sign-off run, with the slice of run 013 unchanged (its rebuild gave the same
DEF and GDS, byte for byte). Static IR drop now passes, the M6 width markers
are gone and chains 0 to 7 pass through the four slices. The run ended in
``SIGNOFF FAIL tfu_top`` on three counts: the ir row of the pending list,
which had nothing left under it, the levels check, because the slice's report
predates the RTL change below, and two DRC rules that stand at the slices'
memory pins (Section 3).

2 Changes
=========

2.1 Scan chains
---------------

Chain k of the top now enters ``scan_in[k]`` of slice 0 and runs through
slices 0, 1, 3 and 2 before the top's own flops. This is an RTL change after
the freeze, in ``tfu_top`` only. The slices' ``scan_in`` ports were tied low,
against the scan plan of the implementation plan (Section 2.5) and the
pending row ``top_scan_chains`` of run 014. The stitching of the top's flops already started behind a block's scan
output. The shift simulation flushed every chain:

::

  scan_chain_0     length 4901, 933 own + 4 blocks, flush 4901, inverting     PASS
  scan_chain_8     length 125, flush 125, inverting                           PASS
  scan_coverage    39362 of 39362 scan flops on chains                        PASS

2.2 Power grid
--------------

The drop analysis feeds a block's current into the middle of each of its M5
pin straps, 64.8 um above the slice's edge. The worst drop of run 014 was at
that row in the south slices, between M8 straps 16 um apart. A resistor model
of one 0.216 um M5 strap (about 2.1 ohm/um) with its via stacks matched the
run's four figures (36.5, 30.5, 8.8 and 23.3 mV) within a few mV, and put most
of the drop on the strap. The M6 width markers were the stacks from M5 to the
1.6 um M8 straps, which land 1.536 um of M6 against a limit of 0.64 um.

The M8 straps are now 0.7 um wide, so each stack has six rows of cuts and
lands 0.624 um of M6. Over the slices they stand 3.72 um apart for each net,
with the gap between a VSS and a VDD strap centred on the slices' middle row
in both rows of slices. Over the spine they stand 7.44 um apart, which keeps
about as many M6 tracks free as before. M9 went from 16 to 5.2 um a net. A
first try with 3.72 um everywhere left the router with over 100 M6 shorts in
its early passes and was stopped.

2.3 Slice clock branch
----------------------

The slices' clock pins were balanced with the top's registers, so the
slices' registers arrived one slice tree later in flat timing. They now have a
branch of their own from the clock port, with relays every 100 um and a leaf
at the pin, that arrives ``BLOCK_EARLY_PS`` (240 ps, the slice's mean clock
arrival at SS in run 013) ahead of the top's registers. No branch reached the
north slices in less than about 190 ps at the tree stage, so the top's
register tree is delayed at its root by four buffers until it trails the
latest slice pin by 240 ps. The tree stage reported:

::

  register clock arrival: mean 441.9 ps after 4 root delay stages, blocks need 428.0 ps
  macro group tfu_slice_north_3: 212.0 ps after 1 delay stages, target 201.9 ps
  macro group tfu_slice_south_6: 201.1 ps after 3 delay stages, target 201.9 ps

2.4 Flat skew measure
---------------------

The own flat timing check took its skew figure from the timer's clock skew
report, which pairs launch and capture pins and counts a clock gate's clock
pin as a capture pin. Its 181.4 ps in run 015, and again here, was a slice's
clock gate leading its own registers, not a spread between registers. The
check now reports the spread of clock arrival over every register of a clock
in the whole unit, memories left out because they are clocked early on
purpose. A copy of the top netlist with ten buffers in front of slice 0's
clock pin reads 252.3 ps and fails the target.

3 Failures
==========

Two DRC rules fail at the top:

::

  fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm'
  fail rule/M4.W.3: 1359 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The slices' memories have no layout. The top's sign-off draws a black box as
its LEF pins only where the box is placed in the top, so the slice's vias that
land on the memories' M4 pin bars stand alone in the top's GDS. The slice's
own sign-off draws those pins and passes. The own check ``nested_boxes``
places each slice memory's pins in top coordinates and found every marker of
both rules on them (10 of 10 and 1,359 of 1,359). The same markers moved 3 um
east fail it. The rows stay open as tool faults.

The flat timing of the unit misses on two port paths, as the top's own timing
does not. With the slices in place, the port budgets' reference register is
the one nearest the whole unit's mean clock arrival, which lies in a slice.
Its clock branch leaves the top's at the clock port, so the 5% derate on about
440 ps of latency has no common path to give back.

4 Figures
=========

The following table compares the top with run 014 and the flat unit with run
015.

===============================  ==============  ==============
Figure                           Run 014/015     Run 016
===============================  ==============  ==============
Setup slack, top                 +48.4 ps        +39.5 ps
Hold slack, top                  +0.7 ps         +2.0 ps
IR drop VDD / VSS                5.22% / 4.36%   1.73% / 1.61%
DRC markers beyond stock         1,614           1,369
Scan flops on chains             7,590 of top    39,362 of unit
Flat setup SS                    -10.0 ps        -12.8 ps
Flat hold FF                     -5.7 ps         -4.4 ps
Flat core_clk spread SS / FF     not measured    61.4 / 45.6 ps
Top cells / cell area            37,664 / 5,421  38,248 / 5,441
===============================  ==============  ==============

5 Not checked
=============

The deck ran on 162 of the die's 810 windows. Whether the top's DRC passes
with the memories' pins drawn was not run, since the sign-off command has no
way to draw them.
