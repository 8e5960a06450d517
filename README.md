# Lilypad-TFU

Lilypad-TFU is the ray-hit texture level-of-detail and filter unit of a
ray-tracing GPU that carries 40 of them. It derives each hit's level of detail
from its ray cone, reads the 2x2 texel footprints of one or two mip levels
through a small texture cache and returns one bilinear or trilinear RGBA
result per hit. The top level, `tfu_top`, holds four copies of one hardened
partition, `tfu_slice`, on ASAP7 at 1.067 GHz (0.937 ns at SS, 0.63 V, 100 C).
A0 is built from the base database, and B0 is an ECO on the frozen A0 database
for 10 ps of hold uncertainty and a 110 ps data transition.

![Routed top level: four slices and the spine](doc/images/tfu_top.png)

## 1 Targets and results

The following table gives each target of the specification against the
measured results of both revisions, from release 1.1 (run 027, commit
92b78d8) wherever its record gives the figure.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | 027 |
| Sign-off, top | SIGNOFF PASS | OPEN on two DRC tool rows, 29 checks passed | OPEN on the same rows, 30 checks passed | 027 |
| Setup slack, SS | >= 0 with 30 ps uncertainty | slice +35.8 ps, top +57.9 ps | slice +35.8 ps, top +51.7 ps | 027 |
| Hold slack, SS and FF | >= 0 with 5 ps (A0) or 10 ps (B0) uncertainty | slice +4.5 ps, top +4.2 ps | slice +1.5 ps, top +2.5 ps | 027 |
| Max transition | data 150 ps (A0) or 110 ps (B0), clock 60 ps | electrical check passed | no pin over at SS, TT or FF, nearest 108.9 ps at SS | 027 |
| Static IR drop, worst rail | slice 1%, top 2% | slice 0.95%, top 1.73% | slice 0.95% (024), top passed (027) | 021, 024, 027 |
| DRC markers, routing overflow | none beyond a stock block, overflow 0 | slice 0, top 1,277 (tool rows), overflow 0 | slice 0, top 1,389 (tool rows), overflow 0 | 027 |
| Flat timing, SS and FF, both modes | >= 0 | setup +29.4 ps, hold +5.0 ps | setup +29.4 ps, hold +1.6 ps | 021, 027 |
| Clock skew per domain, flat | <= 100 ps | core_clk 59.6 ps (SS) and 47.1 ps (FF), reg_clk 3.1 ps | core_clk 61.1 ps | 019, 027 |
| Hold buffers, share of cell area | slice 8%, top 10% | slice 4.47%, top 5.81% | slice 4.54% (024), top 5.90% (027) | 019, 024, 027 |
| SLVT share of cells | <= 25% | slice 8.9%, top 10.1% | slice 8.8% (024), top 10.0% (027) | 019, 024, 027 |
| Cells moved by the ECO | 2% (slice 586, top 786) | | slice 0 (024), top 0 (026) | 024, 026 |
| Equivalence to the frozen RTL | proved | | sign-off (027), equivalence checker (slice 024, top 026) | 024, 026, 027 |
| Die area, goal at RTL freeze | slice 13,731, top 76,928 um2 | 13,730.9 and 76,927.8 um2 | the A0 outlines | 021, 024 |
| Scan chains | 9, chains 0 to 7 through the slices | 39,362 of 39,362 flops, every chain flushed | 39,362 of 39,362 flops, every chain flushed | 019, 024 |
| Workload rate | >= 995 per 1,000 cycles | 1,000 | 1,000 | 014, 024 |
| Synthesized cells | slice about 24,000, top about 13,000 | slice 22,248 (`FILTER_CHANNELS` 2), top 18,769 | the A0 netlists | 021 |
| Placed cells of the unit | about 109,000 | 156,664 (4 x 29,339 + 39,308) | 157,385 (4 x 29,504 + 39,369) | 027 |
| Line and branch coverage | >= 90% | slice 99.3% and 99.3%, top 99.4% and 99.3% | | 021 |

Run 027 rebuilt the A0 databases byte for byte as runs 019 and 021, the B0
slice as run 024 and the B0 top as the last build of run 026, so the figures
of those runs belong to the released databases. The hand-off table of worst
hold slack, worst transition and setup WNS per level, before and after the
ECO, stands in [run 027, Section 4](runs/027_release_1_1.rst).

## 2 Status

The design is not signed off, because only SIGNOFF PASS at every level
counts. The following table gives the state of each revision at release
1.1, and `signoff/pending` lists every open item with its figure and cause.

| Revision | Signed off | Open | Own checks | Commit, run |
|---|---|---|---|---|
| A0 | `tfu_slice`, SIGNOFF PASS | `tfu_top`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 92b78d8, 027 |
| B0 | `tfu_slice-b0`, SIGNOFF PASS | `tfu_top-b0`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 92b78d8, 027 |

C0 is a new layout of the top on the B0 slice under the B0 limits, on a die
of 74,451.8 um2 against 76,927.8 um2, with 5,415.1 um2 of cells against
B0's 5,572.0 um2 (run 028). In this session's build `tfu_top-c0` passed
every check but the same two DRC tool rows (and `levels`, until the B0
slice's new GDS had its own run), with 13 of 13 own checks and the top
proved equal to the frozen RTL; its clean-checkout run is release 1.2.

Both open rows are tool rows (Section 3). The top's DRC does not draw the pins
of the memories nested in the slices, and the own check `nested_boxes` finds
every marker on those pins. The RTL is frozen from commit 0112765 with
`FILTER_CHANNELS` at 2, and the base (A0) database from commit a00b2e2 (run
021). B0 is an ECO script on that database (`make b0`, `flow/eco/`). Release
1.0 was commit ee4409c (run 025).

## 3 Building and testing

The build needs `FLOW_HOME` to name the installed flow that holds the ASAP7
platform, and writes under `build/`. It also needs make, Python 3 with pytest
and the KLayout module, the `signoff` command, and the synthesis, layout,
simulation and picture tools of `tools/README.rst`. CI runs `.ci/run`, which
calls `make ci THREADS=8`. The common targets are listed in the following
table.

| Command | Result |
|---|---|
| `make ci` | The landing checks, as CI runs them (the test command) |
| `make` | Synthesis and layout of both levels to GDS |
| `make signoff` | Both revisions rebuilt to GDS, the B0 ECO included, with the sign-off command on all four configurations and the own checks of each revision (outside CI) |
| `make b0` | The B0 ECO on the frozen base databases, with the top's port-track stage first |
| `make handoff` | Hand-off views of both levels in both revisions, with manifests, in `build/handoff/` (after `make signoff`, whose runs give the constraints' reference pins) |
| `make images` | The layout pictures in `doc/images/` |
| `make model` | The two protocol models (needs the Debian package `rumur`) |

Sign-off is the installed `signoff` command, the only sign-off the project
needs, configured in `signoff/` for each level of both revisions with the
specification's locked limits. A `pending` row whose cause begins with `tool:`
is a fault of the command, not of the design, and stays listed with its figure
and cause while an own check stands in for it.

## 4 Repository

The folders and the main documents are listed in the following table.

| Folder or file | Contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module a file, and the behavioral memory models |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model, protocol models and generated test inputs |
| `constraints/`, `designs/` | Constraints by mode (B0 in `b0/`) and the file lists of both levels |
| `flow/` | Floorplan, power grid, layout stages, ECO, hand-off and own checks |
| `signoff/` | Sign-off configurations, locked limits and `pending` |
| `runs/` | Run table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and run records |
| `doc/interface.rst` | Interface specification |
| `doc/plan.rst` | Plan, with the floorplan, clocking and the derivation of sizes and margins |
| `doc/integration.rst` | Rules for chip integration |
| `doc/design_review.rst`, `doc/protocol_models.rst` | Design review table and the protocol models |
| `tools/README.rst` | Tool versions and the tool behind each step, beside the make includes, synthesis script, hooks and log excerpts in `tools/` |
