.. ===========================================================================
.. 013_slice_signoff.rst  First whole sign-off run of the slice
.. ===========================================================================

=====================================
Run 013: Slice sign-off
=====================================

1 Result
========

The routed slice of run 010 was given to the whole sign-off run twice, on
commit 0b2f008 and its working tree. The first run failed on two faults of
the layout and on stale pending rows. The second, after the fixes below,
ended in ``SIGNOFF PASS tfu_slice: 27 passed``.

2 Cause and fix
===============

The memory clock branch named each of its buffers and the net that the buffer
drives alike (``memory_clock_group_0`` and so on). The final netlist could not
be read back, which stopped equiv, rtl, structure, crossings, power, ir and
gatesim, and 27 such nets showed no parasitics. The buffers now carry a
``_buffer`` suffix.

The structure check then listed 21 unread inputs of ``dist_data``. They are
the sign bits of the four floating-point fields, the distance's fraction bits
12:0 and the cosine's fraction bits 3:0, which the LOD arithmetic of the
interface specification ignores. They are listed under ``[[allow]]`` with
that reason.

3 Figures
=========

The following table gives the main figures of the passing run, which are also
recorded in ``runs/signoff.csv``.

=========================  ==========
Figure                     Value
=========================  ==========
Setup slack                +35.8 ps
Hold slack                 +4.5 ps
Synthesized cells          22,248
Cell area                  4,875.5 um2
Power (workload)           69.1 mW
Workload rate              1000 per 1000 cycles
=========================  ==========

The run's verdict lines were these:

::

  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tfu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

4 Not checked
=============

The memories have typical views only, so paths that touch them, and their
power and IR share, are estimates. The DRC deck ran on 36 of the slice's 143
windows. Flat timing of the slice inside the top with parasitics was not run.
