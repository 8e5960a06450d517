.. ===========================================================================
.. 035_clean_signoff_own_checks.rst  One clean make signoff of A0 to E0, and
..                                   the mended own checks of every revision
.. ===========================================================================

=========================================================
Run 035: One clean-checkout sign-off, mended own checks
=========================================================

1 Method
========

A clean checkout of commit efdad4a (release 1.4), with ``build/`` empty and
an empty ``HOME``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` (started
13:16 UTC, ended 17:42 UTC). It built and signed off A0 to E0 in one run,
with the own checks of each revision as they stood at efdad4a. This run was
on a machine on which the project had not been built before.

The own checks were then mended (commits f67f7f2 and 3840f61):

- ``check_flat`` runs ``flow/own_checks/flat_judge.py`` on the figures of
  both modes at SS and FF. It fails on a negative setup or hold slack, a
  non-zero TNS, a missing or unparsed line, or a shift mode that times fewer
  registers of a clock than functional mode at the same corner. Before, it
  printed the figures and passed.
- The flat timing script counts, for each clock, the registers whose clock
  pin has an arrival, and in shift mode holds ``scan_en`` at 1 on the scan
  flops' SE pins instead of the port, as the hand-off constraints do.
- ``check_reset`` simulates, from every register unknown, the revision's RTL
  (E0: the patched copy in ``build/e0/rtl``) and both levels' netlists of the
  checked stage, the ones that the scan checks write. Before, it simulated
  the frozen ``rtl/`` only, in every revision.
- New reject steps: the judge must fail on a top netlist whose slice 0 is
  clocked through 40 more buffers (func, SS), and on shift mode with
  ``scan_en`` held on the port as the constraints write it, timed by
  OpenSTA; the reset check must fail on copies of both netlists in which the
  slice's ``tex_valid`` and the intake's ``hit_ready_q`` registers feed
  themselves.

The mended own checks of all five revisions ran in the build of this run,
from a checkout of 3840f61: ``make own_checks OWN_STAGE=6_final``,
``make own_checks_b0``, ``own_checks_c0``, ``own_checks_d0`` and
``own_checks_e0``, with ``THREADS=8``. A0 to C0 ran while the run was
signing off D0, D0 while it built and signed off E0, and E0 after it had
ended. Before them, ``make -n
slice top b0 c0`` listed nothing to build, and the own checks write only
their own folders.

2 Databases
===========

The final DEFs and GDS files of the build are given in the following table
(MD5, first twelve digits).

=================  ==============  ============  ============
Database           File            DEF           GDS
=================  ==============  ============  ============
A0 slice           6_final         40d99817fdc9  334445dfc684
A0 top             6_final         cfa7068f58e4  9d0d32b19ed8
B0 slice           8_3_final       dd509d6a4489  1aacb770dd88
B0 top             8_3_final       4c344c2edb1e  bcb73752b7d0
C0 top             6_final         00592a46be75  6711801f4313
D0 slice           6_final         0e9dd5a703fd  cb9a53a0ff34
D0 top             6_final         00592a46be75  e83df2ed8188
E0 slice           8_3_final       ef051f741168  ab5c6087aa2d
E0 top             8_3_final       e64d56d8866b  06a57c511000
=================  ==============  ============  ============

All eighteen MD5s equal those of run 034 (and runs 032 and 033) byte for
byte. A second build in another folder of the same machine, from commit
88e493b with the own-check changes of f67f7f2 and 3840f61 not yet
committed (none of them an input of a layout stage), ran ``make slice top
b0 c0 d0 e0 THREADS=8`` without sign-off and gave the same eighteen MD5s.

3 Verdicts
==========

The verdicts of ``make signoff`` at efdad4a, with the own checks as they
stood then::

  SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (A0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-b0 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
  own checks (B0): 13 passed, 0 failed
  SIGNOFF OPEN tfu_top-c0 (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (C0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-d0 (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  own checks (D0): 13 passed, 0 failed
  SIGNOFF PASS tfu_slice-e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN tfu_top-e0 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
  own checks (E0): 13 passed, 0 failed; E0 steps: 6 passed, 0 failed

``make signoff`` exited 0.

Figures of the nine runs (ns, mW, um2):

==============  ===========  ==========  ==========  ===========  ===========
Configuration   setup slack  hold slack  power       cell area    wire (um)
==============  ===========  ==========  ==========  ===========  ===========
tfu_slice       0.035839     0.004490    69.09       4,875.5      192,068
tfu_top         0.057893     0.004178    308.42      5,568.6      775,978
tfu_slice-b0    0.035838     0.001545    69.11       4,886.5      192,254
tfu_top-b0      0.051670     0.002537    308.49      5,572.0      786,176
tfu_top-c0      0.013944     0.004583    307.88      5,415.1      760,998
tfu_slice-d0    0.016637     0.002676    68.74       4,897.3      192,519
tfu_top-d0      0.013944     0.004583    306.41      5,415.1      760,998
tfu_slice-e0    0.016663     0.002677    34.84       4,907.1      193,174
tfu_top-e0      0.016171     0.004582    164.74      5,416.6      761,046
==============  ===========  ==========  ==========  ===========  ===========

The verdicts and figures equal run 034's. Every top stands open only on
the ``drc`` rules M4.W.3 and M4.S.2, the pending tool rows: 1,267 and 10
markers in A0, 1,383 and 6 in B0, and 906 and 6 in C0, D0 and E0.

4 Mended own checks
===================

Each revision's mended own checks at 3840f61 gave::

  own checks (A0, 6_final):   13 passed, 0 failed
  own checks (B0, 8_3_final): 13 passed, 0 failed
  own checks (C0, c0_final):  13 passed, 0 failed
  own checks (D0, d0_final):  13 passed, 0 failed
  own checks (E0, e0_final):  13 passed, 0 failed; E0 steps: 6 passed, 0 failed

Flat timing, the judge's table of each revision (ps; registers of each
clock with a clock arrival):

=====  ======  ======  =========  =====  ========  ==========  =========
Rev.   Mode    Corner  Setup WNS  TNS    Hold WNS  core_clk    reg_clk
=====  ======  ======  =========  =====  ========  ==========  =========
A0     func    SS      +29.4      0.0    +10.3     39,237      125
A0     func    FF      +199.2     0.0    +5.0      39,237      125
A0     shift   SS      +701.5     0.0    +10.3     39,237      125
A0     shift   FF      +821.1     0.0    +5.0      39,237      125
B0     func    SS      +29.4      0.0    +5.6      39,237      125
B0     func    FF      +195.1     0.0    +1.6      39,237      125
B0     shift   SS      +701.5     0.0    +5.6      39,237      125
B0     shift   FF      +821.1     0.0    +1.6      39,237      125
C0     func    SS      +8.8       0.0    +5.6      39,237      125
C0     func    FF      +179.9     0.0    +1.6      39,237      125
C0     shift   SS      +653.7     0.0    +5.6      39,237      125
C0     shift   FF      +803.5     0.0    +1.6      39,237      125
D0     func    SS      +11.4      0.0    +19.5     39,237      125
D0     func    FF      +181.7     0.0    +3.2      39,237      125
D0     shift   SS      +653.7     0.0    +19.5     39,237      125
D0     shift   FF      +803.5     0.0    +3.2      39,237      125
E0     func    SS      +10.0      0.0    +19.5     39,237      125
E0     func    FF      +179.1     0.0    +3.2      39,237      125
E0     shift   SS      +653.7     0.0    +19.5     39,237      125
E0     shift   FF      +803.5     0.0    +3.2      39,237      125
=====  ======  ======  =========  =====  ========  ==========  =========

The judge passed in all five revisions. In shift mode the constraints' case
analysis moved to 39,362 scan flop enables in every revision, the unit's
39,237 ``core_clk`` and 125 ``reg_clk`` registers.

The figures are the same as those printed by the unmended check of the
same run, in both modes. The layout tool's timer passed the clock gates'
edges with ``scan_en`` held on the port, so shift mode timed all 39,362
registers before the mend too. OpenSTA does not: in the reject step at SS,
with the port held, it timed 6,429 of the 39,237 ``core_clk`` registers and
reported a worst hold of +20.4 ps against +10.3 ps (A0). With the case
analysis on the flops' SE pins, both timers time every register.

Reject steps of the flat check, in each revision:

=====  =========================  ==================================
Rev.   Slice 0 40 buffers late    Shift, scan_en on the port
       (func SS)                  (OpenSTA, SS)
=====  =========================  ==================================
A0     setup -457.6, hold -638.3  6,429 of 39,237 core_clk registers
B0     setup -457.6, hold -642.9  6,429 of 39,237
C0     setup -416.3, hold -643.9  6,429 of 39,237
D0     setup -449.1, hold -650.3  6,429 of 39,237
E0     setup -449.2, hold -650.3  6,429 of 39,237
=====  =========================  ==================================

Each failed the judge as it must; the missing-slice step stopped the timer
as before.

Four-state reset: in each revision the slice and the top ran 400 core
edges from every register unknown, on the RTL and on the netlists, with no
unknown sample of a control output. The RTL was ``rtl/`` (36 files) for A0
to D0 and the patched copy (37 files) for E0. The bad netlists failed as
they must, from the first sampled edge: ``tex_valid`` unknown in the slice
and ``hit_ready`` unknown at the top (``UNKNOWN 1.876 ns: ... tex_valid =
0000x``, ``UNKNOWN 4.690 ns: hit_ready l2_req_valid ret_valid = x00``).

5 CI
====

A clean clone of a32e929 ran ``.ci/run`` with an empty ``HOME``: 11
passed, 0 failed (about 10 minutes). ``signoff lock`` gives LOCK PASS.

6 Open and noticed
==================

- The hand-off and its read-back, the equivalence checker and the
  ``--release`` runs were not run again; run 034 holds them for the same
  databases.
- The bad-input step of shift mode is timed by OpenSTA, because the layout
  tool's timer passes the clock gates' edge with ``scan_en`` held on the
  port, so a bad case of that kind cannot be made with it. The step shows
  that the judge catches untimed gated registers; it does not show that
  the layout tool's timer could lose them.
- The four-state netlist simulations run without timing (zero delay), as
  the scan flush does, from every register and memory unknown.
- The tool rows M4.W.3 and M4.S.2 stay open in every top.
