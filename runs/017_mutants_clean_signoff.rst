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

To be filled from the run of ``make signoff`` on a clean checkout.
