# Lilypad-TFU

Lilypad-TFU is the ray-hit texture level-of-detail and filter unit of a
ray-tracing GPU that carries 40 of them. It derives each hit's level of detail
from its ray cone, reads the 2x2 texel footprints of one or two mip levels
through a small texture cache and returns one bilinear or trilinear RGBA
result per hit. The top level, `tfu_top`, holds four copies of one hardened
partition, `tfu_slice`, on ASAP7 at 1.067 GHz (0.937 ns at SS, 0.63 V, 100 C).
A0 is the base database and B0 an ECO on it for 10 ps of hold uncertainty
and a 110 ps data transition. C0 is a new top layout on the B0 slice, D0 a
new slice layout for power in the C0 top, and E0 gates every memory clock
by an RTL patch and an ECO on the D0 slice and the C0 top.

![Routed C0 top level: four B0 slices and the spine](doc/images/tfu_top_c0.png)

## 1 Targets and results

The following table gives each target of the specification against the
measured results, from run 035: the clean-checkout `make signoff` of commit
efdad4a (release 1.4), A0 to E0 in one run, whose databases equal release
1.4's byte for byte, and for the flat timing rows the own checks of
commit 3840f61 on that build. C0's slice is B0's; D0's top is C0's
database.

| Target | Specification | A0 | B0 | C0 | D0 | E0 |
|---|---|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | PASS | PASS | B0's | PASS | PASS |
| Sign-off, top | SIGNOFF PASS | OPEN, DRC tool rows | OPEN, same | OPEN, same | OPEN, same | OPEN, same |
| Setup slack, SS (slice, top) | >= 0, 30 ps uncertainty | +35.8, +57.9 ps | +35.8, +51.7 ps | top +13.9 ps | +16.6, +13.9 ps | +16.7, +16.2 ps |
| Hold slack (slice, top) | >= 0, 5 ps (A0) or 10 ps uncertainty | +4.5, +4.2 ps | +1.5, +2.5 ps | top +4.6 ps | +2.7, +4.6 ps | +2.7, +4.6 ps |
| Worst data transition (slice, top) | 150 ps (A0) or 110 ps; clock 60 ps | 126.3, 129.8 ps | 101.4, 108.9 ps | top 108.0 ps | under 110 ps | 103.7, 108.0 ps |
| Static IR drop (slice, top) | 1% and 2% | 0.95, 1.73% | 0.95, 1.73% | top 1.98% | 0.95, 1.97% | 0.46, 1.00% |
| DRC markers, overflow | none beyond a stock block, 0 | slice 0, top 1,277 (tool rows), 0 | 0, 1,389, 0 | top 912, 0 | 0, 912, 0 | 0, 912, 0 |
| Flat timing, both modes (setup, hold) | >= 0 | +29.4, +5.0 ps | +29.4, +1.6 ps | +8.8, +1.6 ps | +11.4, +3.2 ps | +10.0, +3.2 ps |
| Registers timed in flat shift mode | all of functional mode's | 39,362 of 39,362 | same | same | same | same |
| Flat clock skew (core_clk, reg_clk) | <= 100 ps | 59.6, 3.1 ps | 61.1, 3.1 ps | 65.0, 3.4 ps | 64.3, 3.4 ps | 64.3, 3.4 ps |
| Hold buffers of cell area (slice, top) | 8% and 10% | 4.47, 5.81% | 4.54, 5.90% | top 8.23% | 4.89, 8.23% | 4.88, 8.23% |
| SLVT share of cells (slice, top) | <= 25% | 8.9, 10.1% | 8.8, 10.0% | top 6.3% | 4.7, 6.3% | 4.7, 6.3% |
| Cells moved by an ECO (slice, top) | 2% of placed cells | | 0, 0 | new layout | new layout | 7 of 594, 0 of 780 |
| Equivalence | proved | sign-off | sign-off, checker | sign-off, checker | sign-off, checker | sign-off, checker (patched RTL) |
| Die area (slice, top) | 13,731 and 76,928 um2; C0 top at most 74,460 | 13,730.9, 76,927.8 um2 | A0's | top 74,451.8 um2 | B0's slice, C0's top | as D0 |
| Cell area (slice, top) | recorded; C0 top at most 5,450 um2 | 4,875.5, 5,568.6 um2 | 4,886.5, 5,572.0 um2 | top 5,415.1 um2 | 4,897.3, 5,415.1 um2 | 4,907.1, 5,416.6 um2 |
| Power of the unit | recorded; goals C0 on | 308.42 mW | 308.49 mW | 307.88 mW | 306.41 mW (goal 306.58) | 164.74 mW (goal 165.83) |
| Scan chains | 9 | 39,362 flops flushed | same | same | same | same |
| Workload rate | >= 995 per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| Placed cells of the unit | about 109,000 | 156,664 | 157,385 | 157,054 | 157,886 | 157,966 |
| Line coverage (slice, top) | >= 90% | 99.3, 99.4% | same RTL | same RTL | same RTL | 99.3, 99.45% (patched) |

The slice and the top's own share (the unit less four slices), D0 against
E0, by sign-off's power figures on the workload, are given in the
following table in mW (run 034). E0 gates each memory clock pin by its
access, so the memories' clock power follows their enabled cycles. The
figures rest on the memories' typical-only Liberty and are estimates.

| Figure | D0 slice | E0 slice | D0 top share | E0 top share |
|---|---|---|---|---|
| Total | 68.739 | 34.838 | 31.449 | 25.393 |
| Internal | 52.750 | 18.991 | | |
| Switching | 4.023 | 3.882 | | |
| Leakage | 1.566 | 1.566 | | |
| Clock | 2.743 | 2.605 | | |
| Sequential | 4.743 | 4.730 | | |
| Memories, with their fixed share | 58.079 | 24.319 | 17.50 | 11.47 |

Releases and their comparisons are recorded in `runs/` (releases 1.0 to
1.4 in runs 025, 027, 029, 032 and 034; run 035 repeats 1.4 in one clean
run). The hand-off table of worst hold slack, worst transition and setup
WNS per level, before and after the B0 ECO, is in run 027, Section 4.

## 2 Status

The design is not signed off, because only SIGNOFF PASS at every level
counts. The following table gives each revision's state, and
`signoff/pending` lists every open item with its figure and cause.

| Revision | Signed off | Open | Own checks | Run |
|---|---|---|---|---|
| A0 | `tfu_slice` | `tfu_top`, DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 035 |
| B0 | `tfu_slice-b0` | `tfu_top-b0`, the same rows | 13 of 13 | 035 |
| C0 | its slice is `tfu_slice-b0` | `tfu_top-c0`, the same rows | 13 of 13 | 035 |
| D0 | `tfu_slice-d0` | `tfu_top-d0`, the same rows | 13 of 13 | 035 |
| E0 | `tfu_slice-e0` | `tfu_top-e0`, the same rows | 13 of 13, and 6 of E0 | 035 |

All open rows are tool rows (Section 3). The top's DRC does not draw the pins
of the memories nested in the slices, and the own check `nested_boxes` finds
every marker on those pins. The RTL is frozen from commit 0112765 with
`FILTER_CHANNELS` at 2, and the base database from commit a00b2e2. B0 is an
ECO script (`make b0`), C0 a top layout (`make c0`, plan Section 13), D0 a
slice layout (`make d0`, Section 14), and E0 an RTL patch in `eco/` with an
ECO on both levels (`make e0`, Section 15). Release 1.4 (run 034) is commit
27d700f. Run 035 ran the clean-checkout `make signoff` of efdad4a, A0 to E0
in one run, and matched release 1.4 byte for byte.

The own checks of each revision are a scan flush through every chain, a
four-state reset simulation of the revision's RTL and of both levels'
netlists, flat timing of both modes at SS and FF judged on setup, hold,
TNS and the registers timed in shift mode, the flat clock skew, the layout
targets and the nested memory pins of the top's DRC, each with a step that
must fail on a bad input (`tools/checks.mk`; E0 adds its memory clock and
gate checks).

## 3 Building and testing

The build needs `FLOW_HOME` to name the installed flow that holds the ASAP7
platform, and writes under `build/`. It also needs make, Python 3 with pytest
and the KLayout module, SymbiYosys for the E0 proofs, the `signoff` command,
and the synthesis, layout, simulation and picture tools of
`tools/README.rst`. CI runs `.ci/run`, which calls `make ci THREADS=8`.

| Command | Result |
|---|---|
| `make ci` | The landing checks, as CI runs them (the test command) |
| `make` | Synthesis and layout of both levels to GDS |
| `make signoff` | Every revision rebuilt to GDS, ECOs included, with the sign-off command on all nine configurations and the own checks of each revision (outside CI) |
| `make b0`, `make c0`, `make d0`, `make e0` | One revision's ECO or layout, on the databases it starts from |
| `make e0_rtl` | The patched copy of the RTL in `build/e0/rtl` |
| `make handoff`, `make handoff_readback` | Hand-off views of both levels in every revision, and their read-back against sign-off (after `make signoff`) |
| `make images`, `make model` | Layout pictures; the two protocol models (needs `rumur`) |

Sign-off is the installed `signoff` command, the only sign-off the project
needs, configured in `signoff/` for each level of every revision with the
specification's locked limits. A `pending` row whose cause begins with `tool:`
is a fault of the command, not of the design, and stays listed with its figure
and cause while an own check stands in for it.

## 4 Repository

| Folder or file | Contents |
|---|---|
| `rtl/`, `macros/`, `eco/` | RTL, one module a file, the behavioral memory models, and the E0 patch |
| `tb/`, `model/`, `tests/` | Testbench, reference model, protocol models, test inputs and the E0 proofs |
| `constraints/`, `designs/` | Constraints by mode (B0 in `b0/`) and the file lists of each level |
| `flow/` | Floorplan, power grid, layout stages, ECOs, hand-off and own checks |
| `signoff/` | Sign-off configurations, locked limits and `pending` |
| `runs/` | Run table, recorded sign-off figures and run records |
| `doc/` | Interface specification, plan, integration notes, design review and protocol models |
| `tools/README.rst` | Tool versions and the tool behind each step, beside the make includes, synthesis script, hooks and log excerpts in `tools/` |
