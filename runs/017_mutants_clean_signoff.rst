.. ===========================================================================
.. 017_mutants_clean_signoff.rst  Mutant survivors and the clean sign-off
.. ===========================================================================

=====================================
Run 017: Mutants and clean sign-off
=====================================

1 Mutant survivors
==================

The mutants check passed at both levels in runs 013 and 016, but six mutants
of the default draw survived. The bench gained checks for four of them, and
the other two were found equivalent. The following table lists them.

======  =====  ===============================================  ==================
Level   Draw   Mutant                                           Outcome
======  =====  ===============================================  ==================
slice   4      ``miss_reserved_q`` resets to 2 (tag stage)      caught by tiles
slice   25     cosine exponent bit 0 inverted in the           caught by tiles
               infinity flag (LOD stage 1)
slice   26     ``lod < 0`` becomes ``lod < 1`` (LOD stage 4)    equivalent
slice   109    ``s2_lookup_q`` without reset (tag stage)        equivalent for
                                                                legal resets
top     7      ``s4_take_zero`` stuck at 0 (LOD stage 4)        caught by tiles
top     27     register acknowledge stuck high after reset      caught by
                                                                core_reset
======  =====  ===============================================  ==================

The tiles run now holds hits whose cosine exponent is 30 or 31 with the
level of detail inside the level range, and a window of 400 cached bilinear
hits whose footprints cover four tiles each. That window loads each slice's
tag stage at one lookup per cycle and must return 995 results per 1,000
cycles with no L2 request. The unchanged design returns 1000 and the tag
mutant 502. The core reset run reads ``LOD_BIAS`` during a 200-cycle core
reset, and the descriptor error run watches the acknowledge over all 100
cycles of its held write.

Mutant 26 differs only where the level of detail is exactly 0, and there
both forms give level 0 and fraction 0, because stage 4 also sees the
level-over term, which is then negative. A SAT run on the LOD module, with
that relation between the stage 3 and 4 registers, found the mutant's next
state and outputs equal to the original's; the scripts were kept outside the
repository and are not part of this record. Mutant 109 differs only after a
slice reset of a single cycle. The core reset's minimum length in the
Interface Specification, Section 2.2, gives the slices at least seven reset
cycles, after which the lookup flags are cleared again by the next stage's
reset and only unread data differs.

2 Clean sign-off
================

``make signoff`` ran on a clean checkout of commit 5d78cb4, with the limits'
lock in reach and 8 threads. It rebuilt both levels from the RTL to GDS, ran
the whole sign-off of the slice and then of the top, and ran the own checks
on the routed databases. The rebuilt layouts gave the same DRC markers, drop
and slack as runs 013 and 016. The verdict lines were these:

::

  SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  13 passed, 0 failed

The top's open item is DRC, under its two tool rows (Section 3 of run 016).
The following table gives the figures of the run.

============================  ==================  ==================
Figure                        Slice               Top
============================  ==================  ==================
Setup slack, SS               +35.8 ps            +39.5 ps
Hold slack                    +4.5 ps             +2.0 ps
Static IR drop, worst rail    0.95%               1.73%
Mutants caught, all / control 29 of 30, 19 of 20  30 of 30, 20 of 20
Line / branch coverage        99.3% / 99.3%       99.5% / 99.3%
Synthesized cells             22,248              18,769
Power, workload               69.1 mW             307.8 mW
============================  ==================  ==================

The own checks flushed all eight slice chains and all nine top chains, found
no unknown control output after reset, measured 61.4 ps of core_clk spread
over the flat unit at SS, passed every layout target and placed every top
DRC marker of the two open rules on a nested memory's pins. Each of their
rejects failed as it must. Flat timing reads 12.8 ps of setup and 4.4 ps of
hold short on port paths, as in run 016; the check reports these figures and
does not fail on them, and they stay in the pending list.
