.. ===========================================================================
.. 014_top_signoff.rst  First whole sign-off run of the top
.. ===========================================================================

=====================================
Run 014: Top sign-off
=====================================

1 Result
========

The top of run 011, rebuilt alone with 8 threads on commit 42b9477, was given
to the whole sign-off run after the slice had passed (run 013). Every check
passed on its own figures except ir and drc. The other failures in the run's
verdict were pending rows that no longer had a failure under them, and those
rows are gone.

The following table gives the main figures, which are also recorded in
``runs/signoff.csv``.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack                +48.4 ps
Hold slack                 +0.7 ps
Synthesized cells (top)    19,010
Cell area (top)            5,421.4 um2
Power (workload, unit)     307.8 mW
Workload rate              1000 per 1000 cycles
=========================  ==============

2 Failures
==========

Static IR drop is over the top's share of 2%:

::

  fail drop/VDD: 5.2176 % (at most 2), 36.5 mV at u_slice3 (213.448, 64.8)
  fail drop/VSS: 4.3564 % (at most 2), 30.5 mV at u_slice3 (213.617, 64.8)

The worst point lies inside a slice, far from the spine. The top feeds the
slices' M5 pins through via stacks from its M8 and M9 straps, and the drop
says that these are too few or too far apart over the slices. The next run
should tighten the M8 and M9 pitch over the slices and add via stacks, then
read the drop map again.

The DRC deck found three rules that stock blocks do not break:

::

  fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm'
  fail rule/M4.W.3: 1095 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  fail rule/M6.W.2: 509 of 'Max. vertical width of M6 : 640nm'

The M4 width markers lie near the east and north edges, where the pins were
spread in run 011, and the M6 markers over the spine. Their cause is not yet
found.

3 Not checked
=============

Hold at the top is only 0.7 ps above its margin. Flat timing of the whole unit
with the slices' parasitics was not run (see ``flat_timing`` in the pending
list), so paths across the slice boundary rest on the slice's Liberty views.
