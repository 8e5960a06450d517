.. ===========================================================================
.. 015_flat_timing.rst  Flat timing of the routed unit
.. ===========================================================================

=====================================
Run 015: Flat timing of the unit
=====================================

1 Cause
=======

The own flat timing check first ran on the routed levels without
parasitics, because it looked only for one SPEF a corner and the flow writes
one SPEF a level (ASAP7 has one set of RC rules). Given the SPEF, its worst
paths were port paths with a zero port delay against a clock that reached
the registers 427 ps late, since the constraints were read before the
session knew that the tree was built, so that the port budgets did not count
from the mean clock arrival.

2 Fix
=====

The check now takes a level's single SPEF for every corner, reads the
constraints with the tree flag set on extracted wires, and reads the SPEF
again after the constraints' loads.

3 Result
========

The following table gives the flat figures of the routed unit (top of run
014 with the slices of run 013) before and after the fix.

==================  =====================  =====================
Figure              Without parasitics     After the fix
==================  =====================  =====================
Setup SS            -57.6 ps               -10.0 ps
Hold SS             -253.2 ps              +0.7 ps
Hold FF             -153.5 ps              -5.7 ps
core_clk spread SS  147.8 ps               181.4 ps
core_clk spread FF  83.0 ps                104.2 ps
==================  =====================  =====================

The top's own sign-off timing passes (setup +48.4 ps, hold +0.7 ps). The two
flat misses are port paths, whose budgets now count from the mean arrival of
every register of the unit, the slices' included, in place of the top's
own. The spread of 181 ps is the slices' registers against the top's, since
each slice hangs its own tree below its clock port. Both stay open in the
pending list.

4 Not checked
=============

Whether a port budget should count from the whole unit's mean arrival or from
the top's registers alone is not settled here.
