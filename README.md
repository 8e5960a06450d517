# Lilypad-TFU

Lilypad-TFU is the ray-hit texture level-of-detail and filter unit of a
ray-tracing GPU that carries 40 of them. It derives each hit's level of detail
from its ray cone, reads the 2x2 texel footprints of one or two mip levels
through a small texture cache and returns one bilinear or trilinear RGBA
result per hit. The top level, `tfu_top`, holds four copies of one hardened
partition, `tfu_slice`, on ASAP7 at 1.067 GHz (0.937 ns at SS, 0.63 V, 100 C).
A0 is built from the base database, and B0 is an ECO on the frozen A0 database
for 10 ps of hold uncertainty and a 110 ps data transition. C0 is a new
layout of the top from the frozen RTL, on the B0 slice and under the B0
limits, with a narrower spine.

![Routed C0 top level: four B0 slices and the spine](doc/images/tfu_top_c0.png)

## 1 Targets and results

The following table gives each target of the specification against the
measured results of the three revisions, from release 1.2 (run 029, commit
515b8e5) wherever its record gives the figure. C0 is a top only; its slice
is the B0 slice.

| Target | Specification | A0 | B0 | C0 | Run |
|---|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | the B0 slice | 029 |
| Sign-off, top | SIGNOFF PASS | OPEN on two DRC tool rows, 29 checks passed | OPEN on the same rows, 30 checks passed | OPEN on the same rows, 29 checks passed | 029 |
| Setup slack, SS | >= 0 with 30 ps uncertainty | slice +35.8 ps, top +57.9 ps | slice +35.8 ps, top +51.7 ps | top +13.9 ps | 029 |
| Hold slack, SS and FF | >= 0 with 5 ps (A0) or 10 ps (B0, C0) uncertainty | slice +4.5 ps, top +4.2 ps | slice +1.5 ps, top +2.5 ps | top +4.6 ps | 029 |
| Max transition | data 150 ps (A0) or 110 ps (B0, C0), clock 60 ps | no pin over; nearest slice 126.3 ps, top 129.8 ps at SS | no pin over; nearest slice 101.4 ps, top 108.9 ps at SS | no pin over; nearest 108.0 ps at SS | 029 |
| Static IR drop, worst rail | slice 1%, top 2% | slice 0.95%, top 1.73% | slice 0.95%, top 1.73% | top 1.98% | 029 |
| DRC markers, routing overflow | none beyond a stock block, overflow 0 | slice 0, top 1,277 (tool rows), overflow 0 | slice 0, top 1,389 (tool rows), overflow 0 | top 912 (tool rows), overflow 0 | 029 |
| Flat timing, SS and FF, both modes | >= 0 | setup +29.4 ps, hold +5.0 ps | setup +29.4 ps, hold +1.6 ps | setup +8.8 ps, hold +1.6 ps | 029 |
| Clock skew per domain, flat | <= 100 ps | core_clk 59.6 ps, reg_clk 3.1 ps | core_clk 61.1 ps, reg_clk 3.1 ps | core_clk 65.0 ps, reg_clk 3.4 ps | 029 |
| Hold buffers, share of cell area | slice 8%, top 10% | slice 4.47%, top 5.81% | slice 4.54%, top 5.90% | top 8.23% | 029 |
| SLVT share of cells | <= 25% | slice 8.9%, top 10.1% | slice 8.8%, top 10.0% | top 6.3% | 029 |
| Cells moved by the ECO | 2% (slice 586, top 786) | | slice 0 (024), top 0 (026) | a new layout, no ECO | 024, 026 |
| Equivalence to the frozen RTL | proved | sign-off | sign-off; equivalence checker (slice 024, top 026) | sign-off; equivalence checker | 024, 026, 029 |
| Die area | slice 13,731, top 76,928 um2 at RTL freeze; C0 top at most 74,460 um2 | 13,730.9 and 76,927.8 um2 | the A0 outlines | top 74,451.8 um2 | 029 |
| Cell area, top | C0 at most 5,450 um2 | 5,568.6 um2 | 5,572.0 um2 | 5,415.1 um2 | 029 |
| Power, top | recorded | 308.42 mW | 308.49 mW | 307.88 mW | 029 |
| Scan chains | 9, chains 0 to 7 through the slices | 39,362 of 39,362 flops, every chain flushed | 39,362 of 39,362, every chain flushed | 39,362 of 39,362, every chain flushed | 029 |
| Workload rate | >= 995 per 1,000 cycles | 1,000 | 1,000 | 1,000 | 029 |
| Synthesized cells | slice about 24,000, top about 13,000 | slice 22,248 (`FILTER_CHANNELS` 2), top 18,769 | the A0 netlists | top 18,855 | 029 |
| Placed cells of the unit | about 109,000 | 156,664 (4 x 29,339 + 39,308) | 157,385 (4 x 29,504 + 39,369) | 157,054 (4 x 29,504 + 39,038) | 029 |
| Line and branch coverage | >= 90% | slice 99.3% and 99.3%, top 99.4% and 99.3% | the same RTL and bench | the same RTL and bench | 029 |

Run 029 rebuilt the A0 and B0 databases byte for byte as run 027, and the
C0 top as run 028. The comparison of the three tops, with their cells by
kind, stands in [run 029, Section 6](runs/029_release_1_2.rst), and the
hand-off table of worst hold slack, worst transition and setup WNS per
level, before and after the ECO, in [run 027, Section 4](runs/027_release_1_1.rst).

## 2 Status

The design is not signed off, because only SIGNOFF PASS at every level
counts. The following table gives the state of each revision at release
1.2, and `signoff/pending` lists every open item with its figure and cause.

| Revision | Signed off | Open | Own checks | Commit, run |
|---|---|---|---|---|
| A0 | `tfu_slice`, SIGNOFF PASS | `tfu_top`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 515b8e5, 029 |
| B0 | `tfu_slice-b0`, SIGNOFF PASS | `tfu_top-b0`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 515b8e5, 029 |
| C0 | its slice is B0's `tfu_slice-b0` | `tfu_top-c0`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 515b8e5, 029 |

All open rows are tool rows (Section 3). The top's DRC does not draw the pins
of the memories nested in the slices, and the own check `nested_boxes` finds
every marker on those pins. C0 meets its die and cell-area goals with 13.9
ps of setup slack and 1.98% of IR drop against the 2% limit. The RTL is
frozen from commit 0112765 with `FILTER_CHANNELS` at 2, and the base (A0)
database from commit a00b2e2 (run 021). B0 is an ECO script on that
database (`make b0`, `flow/eco/`), and C0 a layout of its own (`make c0`,
Implementation Plan, Section 13). Release 1.2 is commit 515b8e5 (run 029),
1.1 was 92b78d8 (run 027) and 1.0 ee4409c (run 025).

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
| `make signoff` | The three revisions rebuilt to GDS, the B0 ECO and the C0 top included, with the sign-off command on all five configurations and the own checks of each revision (outside CI) |
| `make b0` | The B0 ECO on the frozen base databases, with the top's port-track stage first |
| `make c0` | The C0 top on the B0 slice, from synthesis to GDS |
| `make handoff` | Hand-off views of both levels in the three revisions, with manifests, in `build/handoff/` (after `make signoff`, whose runs give the constraints' reference pins) |
| `make images` | The layout pictures in `doc/images/` |
| `make model` | The two protocol models (needs the Debian package `rumur`) |

Sign-off is the installed `signoff` command, the only sign-off the project
needs, configured in `signoff/` for each level of the three revisions with the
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
