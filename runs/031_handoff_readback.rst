.. ===========================================================================
.. 031_handoff_readback.rst  Hand-off read-back by mode and corner
.. ===========================================================================

==========================================
Run 031: Hand-off read-back by mode (A0-C0)
==========================================

1 Method
========

Run 029 compared each mode's read-back of the release 1.2 hand-off folders
with one sign-off figure a corner. This run takes sign-off's own figure for
each mode and corner (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` in the report of ``tfu_top``, ``tfu_top-b0``
and ``tfu_top-c0`` of the release build), checks the hand-off constraints of
each mode against those that sign-off timed, and reads the folders back
again after the fix. The layouts, views, SPEF and functional constraints
of release 1.2 were used as they stand.

Sign-off's figures are equal in both modes at every corner and revision.
The worst hold path of a corner is the same in both modes, for example
``u_miss.g_fifo[2].u_fifo.g_entry[1].data_q[22]`` (scan input) at SS and
``hit_data[180]`` into ``u_intake.s0_data_q[180]`` at FF in A0, so the
sign-off column of run 029 was already the figure of each mode. The gap of
run 029 therefore lay in the read-back's shift mode.

2 Cause
=======

Each read-back session also wrote its constraints back
(``write_sdc -no_timestamp -digits 6``), and these were compared line by
line with ``timing/MODE/CORNER/effective.sdc`` of the revision's sign-off
run. Clocks, uncertainties, derates, case analysis, port delays with their
reference pins, exceptions, loads, driving cells and transition limits
were equal in all 18 sessions, and both sides propagate the clocks.

The difference lay in the kit's clock gate. The ``CLK`` to ``GCLK`` arc of
every ICG cell carries a ``when`` condition on ``ENA`` and ``SE``, and with
``SE`` held at 1 the timer passes no rising edge through the gate. In
shift mode the case analysis on ``scan_en`` reaches all 46 clock gates of
the top, so every register behind a gate was untimed. Sign-off reads the
kit's sequential Liberty with that condition removed. In A0 at SS the worst
path of sign-off was missing from the read-back:

::

  read-back, run 029:  report_checks -path_delay min -to
                       {u_miss.g_fifo[2].u_fifo.g_entry[1].data_q[22]$_DFF_P_/SI}
                       No paths found.
  worst hold           u_slots.outstanding_q[31]$_DFFE_PP_/SI   23.44 (MET)

In functional mode ``scan_en`` is held at 0 and ``ENA`` is free, so the
gates pass both edges and those rows were not affected.

3 Fix
=====

``flow/handoff/sdc_resolve.py`` writes shift mode's case analysis on the
scan flops' enable pins (``[get_pins -of_objects [all_registers
-edge_triggered] -filter "lib_pin_name == SE"]``, 7,590 pins at the top)
instead of the ``scan_en`` port. The gates' ``SE`` stays free, and every
flop still selects its scan input. The functional files are unchanged byte
for byte below their header.

The hand-off rules read the databases and sign-off runs from the build
folder alone, and the release build was not to be written. The shift files
were therefore written by the script by hand, with the arguments that the
rule gives it, for every revision, level and corner, into copies of the
release folders whose other files are links to the release's files.

4 Results
=========

The following table gives the worst slacks (ps) of sign-off for each mode
and corner beside the read-back of this run. The hold read-back of run 029
is given for comparison. The setup read-back of every row is that of
run 029.

=====  =====  ======  ========  =========  ========  ============  =========
Top    Mode   Corner  Setup,    Setup,     Hold,     Hold,         Hold,
                      sign-off  read-back  sign-off  run 029       read-back
=====  =====  ======  ========  =========  ========  ============  =========
A0     func   SS      +57.9     +55.5      +14.4     +15.1         +15.1
A0     func   TT      +152.4    +152.1     +11.7     +12.0         +12.0
A0     func   FF      +204.5    +207.6     +4.2      +6.9          +6.9
A0     shift  SS      +703.1    +701.9     +14.4     +23.4         +15.1
A0     shift  TT      +781.4    +780.8     +11.7     +15.0         +12.0
A0     shift  FF      +821.5    +821.1     +4.2      +8.6          +6.9
B0     func   SS      +51.7     +49.2      +9.4      +10.1         +10.1
B0     func   TT      +148.1    +148.8     +7.1      +7.0          +7.0
B0     func   FF      +202.1    +204.7     +2.5      +3.1          +3.1
B0     shift  SS      +703.1    +701.9     +9.4      +18.4         +10.1
B0     shift  TT      +781.4    +780.8     +7.1      +10.0         +7.0
B0     shift  FF      +821.5    +821.1     +2.5      +3.6          +3.1
C0     func   SS      +13.9     +12.0      +25.3     +26.3         +26.3
C0     func   TT      +130.4    +131.7     +15.0     +16.6         +16.6
C0     func   FF      +183.7    +188.0     +4.6      +7.1          +7.1
C0     shift  SS      +659.3    +654.0     +25.3     +31.9         +26.3
C0     shift  TT      +753.8    +750.8     +15.0     +18.0         +16.6
C0     shift  FF      +805.7    +803.6     +4.6      +10.1         +7.1
=====  =====  ======  ========  =========  ========  ============  =========

Hold now reads the same in both modes, between 0.1 ps below and 2.7 ps
above sign-off (A0 at FF). Setup reads between 5.3 ps below (C0, shift
mode at SS) and 4.4 ps above sign-off (C0, functional mode at FF).

5 What remains
==============

The remaining gap is the extraction. The folder's SPEF is the flow's own,
written in each view session, while sign-off extracts the layout itself.
On the A0 top the flow's file holds 141.7 pF of wire capacitance in
558,107 resistor segments, and sign-off's 131.5 pF in 408,043. With
sign-off's SPEF of the revision and corner read in place of the folder's,
and nothing else changed, all 18 sessions gave sign-off's setup and hold
figures to within 0.01 ps (A0, functional mode at FF: setup +204.51, hold
+4.18; shift mode at SS: setup +703.12, hold +14.38). Setting the cut layers' resistances in the view session, as
sign-off's extraction does, changed the flow's SPEF by under 0.01%. The
rows that stay more than 1 ps from sign-off are setup in functional mode
at SS and FF in all three revisions and at TT in C0, setup in shift mode
at SS in A0 and B0 and at every corner in C0, and hold at FF in A0 and C0
and at SS and TT in C0. They stay, and the integration notes give the
cause.

6 Commands
==========

For each revision, level and corner, the shift file was written as follows
(A0 top at SS shown; B0 and C0 read ``constraints/b0``, and the sign-off
runs ``tfu_top-b0``, ``tfu_top-c0`` and ``tfu_slice-b0``)::

  python3 flow/handoff/sdc_resolve.py --sdc constraints/tfu_top_shift.sdc \
    --effective build/signoff/tfu_top/timing/shift/SS/effective.sdc \
    --run "031_handoff_readback from build/signoff/tfu_top/timing/shift/SS/effective.sdc" \
    --out handoff/a0/tfu_top/tfu_top_shift_SS.sdc

Each of the 18 read-back sessions (``sta -no_init -no_splash -threads 4
-exit SESSION.tcl``, two at a time) read the same files in the same order
as in run 029, Section 7, and then ran ``write_sdc``. Every session linked
and read its SPEF and constraints with no error and the kit Liberty's 37
warnings. A second set of 18 sessions read sign-off's
``parasitics/CORNER.spef`` of the revision in place of the folder's SPEF
(Section 5).

7 Not checked
=============

- The slices' shift files were written with the fix but not read back.
- The manifests of the copied folders are those of release 1.2 and list
  the old shift files. ``make handoff`` was not run, so no manifest or
  view was written with the fix.
- Only the worst slack of each session was compared, not the path lists.
- No chip-level flow read the folders, and the LEF files were not read.
