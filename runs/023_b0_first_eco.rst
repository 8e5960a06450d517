.. ===========================================================================
.. 023_b0_first_eco.rst  First B0 ECO on the frozen base
.. ===========================================================================

===============================
Run 023: First B0 ECO, unsigned
===============================

``make b0`` ran on the base of run 021 with the flow's own parasitics. The
slice took 132 new cells (94 buffers behind delay cells over 110 ps and 38
hold cells), moved no base cell and routed 264 nets again without router
violations. Its flow figures under the B0 limits are +29.4 ps setup at SS,
+1.2 ps hold at FF and no pin over 110 ps. The sign-off of the B0 slice
(``signoff/tfu_slice_b0.toml``, the commit before this record) passed 29
checks, frozen and goals among them, and failed only ``record``, since
``runs/signoff.csv`` holds no B0 figures yet.

The top took 4 new cells and 3 resized ones, and kept +13.9 ps of flow setup
and +3.1 ps of hold. Nineteen pins stayed over 110 ps: port nets that cross
a slice on M6 for about 108 um, where no row stands for a buffer. Wires of
twice the width and spacing on those nets brought that to 10 pins, the worst
``bvh_out_data[494]`` at 134 ps. The top's B0 sign-off, the flat B0 timing,
the B0 own checks, the equivalence checker on the B0 netlists, the hand-off views and the
release were not run.
