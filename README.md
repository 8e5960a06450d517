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
limits, with a narrower spine. D0 places a new layout of the slice, made
for power under the B0 limits and with B0's abstract, in the C0 top.

![Routed C0 top level: four B0 slices and the spine](doc/images/tfu_top_c0.png)

## 1 Targets and results

The following table gives each target of the specification against the
measured results of the four revisions, from release 1.3 (run 032, commit
884e8bd) wherever its record gives the figure. C0 is a top only; its slice
is the B0 slice. D0 is the C0 top's database with the D0 slice.

| Target | Specification | A0 | B0 | C0 | D0 | Run |
|---|---|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | the B0 slice | SIGNOFF PASS, 29 checks | 032 |
| Sign-off, top | SIGNOFF PASS | OPEN on two DRC tool rows, 29 checks passed | OPEN on the same rows, 30 checks passed | OPEN on the same rows, 29 checks passed | OPEN on the same rows, 29 checks passed | 032 |
| Setup slack, SS | >= 0 with 30 ps uncertainty | slice +35.8 ps, top +57.9 ps | slice +35.8 ps, top +51.7 ps | top +13.9 ps | slice +16.6 ps, top +13.9 ps | 032 |
| Hold slack, SS and FF | >= 0 with 5 ps (A0) or 10 ps (B0, C0, D0) uncertainty | slice +4.5 ps, top +4.2 ps | slice +1.5 ps, top +2.5 ps | top +4.6 ps | slice +2.7 ps, top +4.6 ps | 032 |
| Max transition | data 150 ps (A0) or 110 ps (B0, C0, D0), clock 60 ps | no pin over; nearest slice 126.3 ps, top 129.8 ps at SS | no pin over; nearest slice 101.4 ps, top 108.9 ps at SS | no pin over; nearest 108.0 ps at SS | no pin over | 032 |
| Static IR drop, worst rail | slice 1%, top 2% | slice 0.95%, top 1.73% | slice 0.95%, top 1.73% | top 1.98% | slice 0.95% (goal 0.955%), top 1.97% | 032 |
| DRC markers, routing overflow | none beyond a stock block, overflow 0 | slice 0, top 1,277 (tool rows), overflow 0 | slice 0, top 1,389 (tool rows), overflow 0 | top 912 (tool rows), overflow 0 | slice 0, top 912 (tool rows), overflow 0 | 032 |
| Flat timing, SS and FF, both modes | >= 0 | setup +29.4 ps, hold +5.0 ps | setup +29.4 ps, hold +1.6 ps | setup +8.8 ps, hold +1.6 ps | setup +11.4 ps, hold +3.2 ps | 032 |
| Clock skew per domain, flat | <= 100 ps | core_clk 59.6 ps, reg_clk 3.1 ps | core_clk 61.1 ps, reg_clk 3.1 ps | core_clk 65.0 ps, reg_clk 3.4 ps | core_clk 64.3 ps, reg_clk 3.4 ps | 032 |
| Hold buffers, share of cell area | slice 8%, top 10% | slice 4.47%, top 5.81% | slice 4.54%, top 5.90% | top 8.23% | slice 4.89%, top 8.23% | 032 |
| SLVT share of cells | <= 25% | slice 8.9%, top 10.1% | slice 8.8%, top 10.0% | top 6.3% | slice 4.7%, top 6.3% | 032 |
| Cells moved by the ECO | 2% (slice 586, top 786) | | slice 0 (024), top 0 (026) | a new layout, no ECO | a new slice layout, no ECO | 024, 026 |
| Equivalence to the frozen RTL | proved | sign-off | sign-off; equivalence checker (slice 024, top 026) | sign-off; equivalence checker | sign-off; equivalence checker (slice; the top is C0's database) | 024, 026, 032 |
| Die area | slice 13,731, top 76,928 um2 at RTL freeze; C0 top at most 74,460 um2 | 13,730.9 and 76,927.8 um2 | the A0 outlines | top 74,451.8 um2 | the B0 slice's outline, C0's top | 032 |
| Cell area, top | C0 at most 5,450 um2 | 5,568.6 um2 | 5,572.0 um2 | 5,415.1 um2 | 5,415.1 um2 (slice 4,897.3 um2) | 032 |
| Power, top | recorded | 308.42 mW | 308.49 mW | 307.88 mW | 306.41 mW (goal 306.58 mW) | 032 |
| Scan chains | 9, chains 0 to 7 through the slices | 39,362 of 39,362 flops, every chain flushed | 39,362 of 39,362, every chain flushed | 39,362 of 39,362, every chain flushed | 39,362 of 39,362, every chain flushed | 032 |
| Workload rate | >= 995 per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 032 |
| Synthesized cells | slice about 24,000, top about 13,000 | slice 22,248 (`FILTER_CHANNELS` 2), top 18,769 | the A0 netlists | top 18,855 | the A0 slice netlist and C0's top | 032 |
| Placed cells of the unit | about 109,000 | 156,664 (4 x 29,339 + 39,308) | 157,385 (4 x 29,504 + 39,369) | 157,054 (4 x 29,504 + 39,038) | 157,886 (4 x 29,712 + 39,038) | 032 |
| Line and branch coverage | >= 90% | slice 99.3% and 99.3%, top 99.4% and 99.3% | the same RTL and bench | the same RTL and bench | the same RTL and bench | 032 |

The slice's power on the workload by sign-off's figures, B0 against D0
(release 1.3, run 032, Section 6), is given in the following table, in mW.

| Figure | B0 | D0 |
|---|---|---|
| Total | 69.106 | 68.739 |
| Internal | 53.029 | 52.750 |
| Switching | 4.082 | 4.023 |
| Leakage | 1.596 | 1.566 |
| Clock | 2.758 | 2.743 |
| Sequential | 4.978 | 4.743 |
| Combinational | 3.289 | 3.174 |
| Memories, with their fixed share | 58.081 | 58.079 |

The memories' free-running clock pins take 84% of the slice, and no layout
lever reaches them. D0 moves the flops and some logic to regular Vt and
saves 0.37 mW a slice. Gating each memory clock with its access would save
an estimated 34.8 mW a slice, which needs an RTL change (Implementation
Plan, Section 14). The unit's power is 308.42 mW in A0, 308.49 mW in B0,
307.88 mW in C0 and 306.41 mW in D0.

Run 032 rebuilt the A0, B0 and C0 databases byte for byte as run 029, and
the D0 slice as run 030. The comparison of the three tops, with their cells by
kind, stands in [run 029, Section 6](runs/029_release_1_2.rst), and the
hand-off table of worst hold slack, worst transition and setup WNS per
level, before and after the ECO, in [run 027, Section 4](runs/027_release_1_1.rst).

## 2 Status

The design is not signed off, because only SIGNOFF PASS at every level
counts. The following table gives the state of each revision at release
1.3, and `signoff/pending` lists every open item with
its figure and cause.

| Revision | Signed off | Open | Own checks | Commit, run |
|---|---|---|---|---|
| A0 | `tfu_slice`, SIGNOFF PASS | `tfu_top`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 884e8bd, 032 |
| B0 | `tfu_slice-b0`, SIGNOFF PASS | `tfu_top-b0`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 884e8bd, 032 |
| C0 | its slice is B0's `tfu_slice-b0` | `tfu_top-c0`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 884e8bd, 032 |
| D0 | `tfu_slice-d0`, SIGNOFF PASS | `tfu_top-d0`, SIGNOFF OPEN on DRC rows M4.W.3 and M4.S.2 | 13 of 13 | 884e8bd, 032 |

All open rows are tool rows (Section 3). The top's DRC does not draw the pins
of the memories nested in the slices, and the own check `nested_boxes` finds
every marker on those pins. C0 meets its die and cell-area goals with 13.9
ps of setup slack and 1.98% of IR drop against the 2% limit. The RTL is
frozen from commit 0112765 with `FILTER_CHANNELS` at 2, and the base (A0)
database from commit a00b2e2 (run 021). B0 is an ECO script on that
database (`make b0`, `flow/eco/`), C0 a layout of its own (`make c0`,
Implementation Plan, Section 13), and D0 a slice layout for power in the C0
top (`make d0`, Section 14) that meets its goals of 68.77 mW a slice and
306.58 mW for the unit. Release 1.3 is commit 884e8bd, with its hand-off
written at 6ae93d8 (run 032); 1.2 was 515b8e5 (run 029), 1.1 92b78d8 (run
027) and 1.0 ee4409c (run 025).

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
| `make signoff` | The four revisions rebuilt to GDS, the B0 ECO, the C0 top and the D0 slice included, with the sign-off command on all seven configurations and the own checks of each revision (outside CI) |
| `make b0` | The B0 ECO on the frozen base databases, with the top's port-track stage first |
| `make c0` | The C0 top on the B0 slice, from synthesis to GDS |
| `make d0` | The D0 slice to GDS and views, and the D0 top (the C0 database with the D0 slice) |
| `make power_estimate` | The flow's power estimate of one slice database on the workload (`POWER_DB`, `POWER_SPEF`) |
| `make handoff` | Hand-off views of both levels in the four revisions, with manifests, in `build/handoff/` (after `make signoff`, whose runs give the constraints' reference pins and the parasitics) |
| `make handoff_readback` | Every hand-off folder read back in fresh timing sessions by level, mode and corner, and tabulated against sign-off's figures (a record for the run record, not a check) |
| `make images` | The layout pictures in `doc/images/` |
| `make model` | The two protocol models (needs the Debian package `rumur`) |

Sign-off is the installed `signoff` command, the only sign-off the project
needs, configured in `signoff/` for each level of the four revisions with the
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
