.. ===========================================================================
.. 005_stage_checks.rst  Stage checks seen to fail on bad inputs
.. ===========================================================================

===========================
Run 005: Stage checks
===========================

1 Checks
========

The slice flow through global placement (``make ci_flow``) stops on four
kinds of fault. Each check was run once on a bad input made for it, and each
stopped the stage with a non-zero exit.

The following table lists the bad inputs and what the stage printed.

=====================  ==========================================  =========================================================
Check                  Bad input                                   Stage output
=====================  ==========================================  =========================================================
Dead constraint        ``set_false_path -to [get_ports tex_dat[*]]``  ``[ERROR FLW-0001] 2 warnings of objects that match nothing``
Unconstrained end      ``tex_data[*]`` left out of the output delay   ``[ERROR FLW-0002] check_setup found unconstrained ... endpoints``
Illegal macro          a bank moved 1 um from another                 ``macros ... overlap``, ``[ERROR FLW-0004] 1 macro placement faults``
Open supply            VDD of one cell opened, connection rules cleared  ``[ERROR FLW-0003] 1 supply pins are not connected``
=====================  ==========================================  =========================================================

The first two ran through ``make`` with the bad constraints in place of
``constraints/tfu_slice.sdc``. The last two sourced ``check_macros.tcl`` and
``check_supplies.tcl`` on an edited copy of the floorplan and grid databases.
