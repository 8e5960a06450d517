.. ===========================================================================
.. 010_slice_electrical.rst  Slice slew, port buffers and sign-off timing
.. ===========================================================================

=======================================
Run 010: Slice electrical limits
=======================================

1 Cause
=======

The sign-off timing, electrical and clock checks were run on the routed slice
of run 009. Setup, hold and the clock checks passed, and the electrical check
failed on two counts:

::

  fail slew/func/SS: 468 pins over; worst load_slew224/A 0.2226 ns (at most 0.15)
  fail port_buffers: 4 ports meet logic with no buffer or pad between:
       dist_valid, fill_valid, miss_credit, tex_credit

Every pin over the limit lay on the scan enable tree. The functional
constraints hold scan_en at 0 by case analysis, and repair leaves such a net
as it stands, so the enable reached about 1,000 scan flops and clock gates
through a few buffers. The flow's own slew report skipped the net for the
same reason.

2 Fix
=====

The placement stage lifts the case analysis on scan_en before repair and
puts a buffer on every input port. The tree and global-route stages lift it
around their design repair, and the routed stage mends the enable's slew in a
second repair pass with the case analysis lifted and hold repair off. The slew
report of every stage now includes the enable tree.

A first try lifted the case analysis for the whole routed repair. Hold repair
then padded the scan enable pins as well, the hold buffers rose from 3,770 to
4,567 and a clock net passed the 60 ps limit, so that try was not kept. That
clock net was a long branch below a clock gate, and the slice's tree now
keeps its buffers at most 40 um apart.

3 Result
========

The following table gives the slice of run 009 and after the fix, as the
flow reports it and as sign-off measured it.

============================  =============  =============
Figure                        Run 009        Run 010
============================  =============  =============
Sign-off slew faults (SS)     468 pins       0
Sign-off port buffers         4 missing      0
Sign-off setup SS             +38.5 ps       +35.8 ps
Sign-off hold SS              +8.1 ps        +10.6 ps
Sign-off hold FF              +1.8 ps        +4.5 ps
Flow setup SS                 +29.9 ps       +29.4 ps
Flow hold FF                  +3.2 ps        +5.0 ps
Hold buffer area              5.17%          4.45%
SLVT cells                    13.3%          8.9%
Register clock spread SS      26.2 ps        40.4 ps
Cells                         29,131         29,339
============================  =============  =============

The shift mode passed too (setup +5.69 ns, hold +10.6 ps at SS and +4.5 ps
at FF). The timing, electrical and clock checks now fail only on the pending
rows that still call them open.
