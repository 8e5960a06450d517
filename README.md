# Lilypad-TFU

Lilypad-TFU is the ray-hit texture level-of-detail and filter unit of a
ray-tracing GPU. It derives each hit's level of detail from its ray cone,
reads the 2x2 texel footprints of one or two mip levels through a small
texture cache, and returns one bilinear or trilinear RGBA result per hit. The
GPU carries 40 units. The design is one top level, `tfu_top`, holding four
copies of one hardened partition, `tfu_slice`, on ASAP7 at 1.067 GHz
(0.937 ns at SS, 0.63 V, 100 C).

![Routed top level: four slices and the spine](doc/images/tfu_top.png)

## Status

Two revisions are built: A0 from the base database, and B0, an ECO on the
frozen A0 database for 10 ps of hold uncertainty and a data transition of
110 ps.

**A0 is not signed off.** Both levels are routed and streamed to GDS. The
slice's whole sign-off run ends in SIGNOFF PASS (run 021). In the top's run
every check passes but DRC, where two M4 rules flag the slice's vias on the
pins of the memories inside the slices. Those memories have no layout, and
the sign-off command draws a black box's pins only where the box is placed
in the top itself, so the two rows stand as tool faults and the own check
`nested_boxes` stands in for them: it places each slice memory's pins in the
top and finds every marker on them, in each of three DRC draws. Flat timing
of the whole unit passes in both modes at SS and FF.

**B0 is signed off for the slice; the top is open only on the two DRC tool
rows.** `tfu_slice-b0` gives SIGNOFF PASS (run 027). `tfu_top-b0` passes
every other check, electrical, slack, its frozen table and its goals among
them, and stands OPEN on DRC with the same two tool rows as A0 (run 027).
Release 1.0 had 35 pins over the 110 ps data transition at SS (worst
129.8 ps) on the port nets that cross a slice; those wires had jogged round
the via landings of the grid's straps onto the tracks next to their
neighbours. The B0 ECO now begins at the top with a metal-only stage that
writes each of the 1,729 port-bus wires over the slices onto a free M6
track of its own, with an empty track on each side, and no pin exceeds the
limit at any corner (run 026); the pin nearest it is `input522/A`
(`bvh_in_data[56]`) at 108.9 ps at SS, 1.1 ps inside. Flat timing of B0 passes in both modes at SS
and FF. Equivalence of both B0 netlists to the frozen RTL was proved by the
sign-off command and by the equivalence checker, and all 13 own checks pass
on B0. Every open item stands in `signoff/pending` with its figure and
cause.

**Base freeze.** The base (A0) database is frozen at commit a00b2e2, where a
clean-checkout `make signoff` gave SIGNOFF PASS for `tfu_slice`, SIGNOFF OPEN
for `tfu_top` with only the two tool rows open, and 13 of 13 own checks (run
021). From then on the base RTL, flow, constraints, floorplan, pins, macros
and clock tree stay as they are, so that `make` rebuilds the same base
database; a change to them needs a reason from a report or a failing test,
recorded in `runs/`. B0 is an ECO script on that database (`make b0`, the
scripts under `flow/eco/`).

**Release 1.1 is commit 92b78d8** (run 027). A clean-checkout `make
signoff` of it rebuilt A0 byte for byte as runs 021 and 025 and B0 with the
top's port-track stage, and gave SIGNOFF PASS for `tfu_slice` and
`tfu_slice-b0`, and SIGNOFF OPEN for `tfu_top` and `tfu_top-b0`, each open
only on the two DRC tool rows, with 13 of 13 own checks for each revision.
`signoff run --release` passed both slices and failed both tops on exactly
those rows. `make handoff` at 92b78d8 stopped on two faults of its own
make rules (a comma inside a make function, and helpers defined after the
rule that used them); commits 03c6db7 and e3a2586 mend `tools/handoff.mk`
alone, and `make handoff` at e3a2586 built the views of both revisions from
the release build, with the GDS files that sign-off judged. The other
commits after 92b78d8 change documents and records only.

**Release 1.0 was commit ee4409c** (run 025). A clean-checkout `make
signoff` of it rebuilt both levels in both revisions byte for byte as runs
021 and 024, and gave SIGNOFF PASS for `tfu_slice` and `tfu_slice-b0`,
SIGNOFF OPEN for `tfu_top` (open: drc, the two tool rows) and `tfu_top-b0`
(open: drc, the same tool rows, and electrical, the transition rows above),
and 13 of 13 own checks for each revision. `signoff run --release` passed
both slices and failed both tops on exactly those open rows. `make handoff`
built the views of both revisions from that checkout.

### Before and after the B0 ECO

Worst hold slack, the transition nearest its limit (with the limit, and the
pins over it) and setup WNS, in ps, functional mode, with sign-off's
parasitics: A0 from run 024 (`make timing_a0_base timing_a0_b0
TIMING_PARASITICS=signoff`), B0 from run 027 (`make timing_b0_b0
TIMING_PARASITICS=signoff`), both with the project's own timing session on
sign-off's extraction. Shift mode has the same hold and transition figures
and more setup slack.

| Part  | Corner | Figure     | A0, base limits | A0, B0 limits    | B0, B0 limits    |
|-------|--------|------------|-----------------|------------------|------------------|
| slice | SS     | worst hold | 10.4            | 5.4              | 6.0              |
| slice | SS     | transition | 53.7 / 60       | 126.3 / 110, 93  | 53.7 / 60, 0     |
| slice | SS     | setup WNS  | 35.7            | 35.7             | 35.7             |
| slice | FF     | worst hold | 4.5             | -0.5             | 1.5              |
| slice | FF     | transition | 50.6 / 60       | 50.6 / 60        | 50.6 / 60        |
| slice | FF     | setup WNS  | 412.7           | 412.7            | 412.7            |
| top   | SS     | worst hold | 14.4            | 9.4              | 9.4              |
| top   | SS     | transition | 54.8 / 60       | 130.1 / 110, 39  | 109.1 / 110, 0   |
| top   | SS     | setup WNS  | 57.6            | 57.6             | 51.7             |
| top   | FF     | worst hold | 4.8             | -0.2             | 1.4              |
| top   | FF     | transition | 47.3 / 60       | 110.6 / 110, 1   | 50.8 / 60, 0     |
| top   | FF     | setup WNS  | 205.2           | 205.2            | 201.0            |
| flat  | SS     | worst hold | 10.4            | 5.4              | 6.0              |
| flat  | SS     | transition | 54.8 / 60       | 130.1 / 110, 411 | 109.1 / 110, 0   |
| flat  | SS     | setup WNS  | 35.7            | 35.7             | 35.7             |
| flat  | FF     | worst hold | 4.5             | -0.5             | 1.5              |
| flat  | FF     | transition | 50.6 / 60       | 110.6 / 110, 1   | 50.8 / 60, 0     |
| flat  | FF     | setup WNS  | 198.4           | 198.4            | 195.7            |

| ECO figure (runs 024 and 027)  | Slice                         | Top                              |
|--------------------------------|-------------------------------|----------------------------------|
| Nets routed again, port tracks | none                          | 1,729 port-bus nets written on own tracks, 26 spine nets, 3,891 moved by the router at the spine ends (listed in `runs/026_rerouted_nets.txt`); sign-off counts 5,891 against the base |
| Cells added                    | 165 (71 hold, 94 buffers)     | 61 hold buffers                  |
| Cells resized                  | 0                             | 9, and 28 same-width swaps (sign-off counts 37) |
| Cells moved (budget 2%)        | 0 of 586                      | 0 of 786 (legalizer and sign-off) |
| Hold buffers, share of area    | 4.54% (limit 8%)              | 5.90% (limit 10%)            |
| SLVT share of cells            | 8.8% (limit 25%)              | 10.0% (limit 25%)          |

**RTL freeze.** The RTL is frozen from this revision, with `FILTER_CHANNELS`
at 2. From here on an RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`. The outlines that join the limits are given
in the following table.

| Level       | Width (um) | Height (um) | Area (um2) |
|-------------|------------|-------------|------------|
| `tfu_slice` | 105.948    | 129.600     | 13,730.9   |
| `tfu_top`   | 291.924    | 263.520     | 76,927.8   |

The following table gives the targets against the measured results.

| Target                               | Specification   | Measured                          | Run            |
|--------------------------------------|-----------------|-----------------------------------|----------------|
| Slice sign-off                       | SIGNOFF PASS    | SIGNOFF PASS, 29 checks           | 021            |
| Top sign-off                         | SIGNOFF PASS    | OPEN on DRC (tool rows, nested memory pins) | 021, 025, 027  |
| Slice sign-off, B0                   | SIGNOFF PASS    | SIGNOFF PASS, 30 checks           | 027            |
| Top sign-off, B0                     | SIGNOFF PASS    | OPEN on DRC (tool rows, nested memory pins) only | 027 |
| B0 data transition, top, sign-off    | <= 110 ps       | no pin over at SS, TT or FF (release 1.0: 35 pins at SS, worst 129.8 ps) | 027 |
| B0 hold, SS and FF, sign-off         | >= 0 with 10 ps uncertainty | slice +1.5 ps, top +2.5 ps | 027    |
| B0 setup, SS, sign-off               | >= 0 with 30 ps uncertainty | slice +35.8 ps, top +51.7 ps | 027  |
| B0 flat timing, SS and FF, both modes | >= 0           | setup +29.4 ps, hold +1.6 ps (own check, flow parasitics) | 027 |
| B0 cells moved                       | slice 586, top 786 | 0 and 0                        | 027            |
| B0 equivalence to the frozen RTL     | proved          | sign-off equiv (both levels, run 027) and the equivalence checker (B0 top, run 026; B0 slice, run 024) | 026, 027 |
| Die area, goal at RTL freeze         | slice 13,731, top 76,928 um2 | 13,730.9 and 76,927.8 um2 | 021     |
| Setup slack, SS, sign-off            | >= 0            | slice +35.8 ps, top +57.9 ps      | 019            |
| Hold slack, SS and FF, sign-off      | >= 0            | slice +4.5 ps, top +4.2 ps        | 019            |
| Static IR drop                       | slice 1%, top 2%| slice 0.95%, top 1.73% (VDD)      | 019            |
| Router markers, overflow             | 0               | 0 and 0 at both levels            | 019            |
| Hold buffers, share of cell area     | slice 8%, top 10% | slice 4.47%, top 5.81%          | own checks, 019 |
| SLVT share of cells                  | <= 25%          | slice 8.9%, top 10.1%             | own checks, 019 |
| Clock skew per domain, flat unit     | <= 100 ps       | core_clk 59.6 ps SS, 47.1 ps FF; reg_clk 3.1 ps | own checks, 019 |
| Flat timing of the unit, SS and FF   | >= 0            | setup +29.4 ps, hold +5.0 ps      | own checks, 019 |
| Scan chains                          | 9, chains 0 to 7 through the slices | 39,362 of 39,362 flops, every chain flushed | own checks, 019 |
| Workload rate                        | >= 995 per 1000 | 1000 hits per 1000 cycles         | 019            |
| Slice cells, synthesized             | about 24,000    | 22,248 (FILTER_CHANNELS 2)        | 019            |
| Top own cells, synthesized           | about 13,000    | 18,769                            | 019            |
| Placed cells of the unit             | about 109,000   | 156,664 (4 x 29,339 + 39,308), by kind in run 020 | 021 |
| Line and branch coverage             | >= 90%          | slice 99.3% and 99.3%, top 99.5% and 99.3% | 019            |

The A0 figures of the table come from run 019, whose final DEFs run 021
rebuilt byte for byte. `make signoff` rebuilds both levels from a clean
checkout to GDS in both revisions, the B0 ECO included, and runs the
sign-off command on all four configurations and the own checks of each
revision.

## Using the repository

| Command           | What it does                                                      |
|-------------------|-------------------------------------------------------------------|
| `make ci`         | The landing checks, as CI runs them (the test command)            |
| `make`            | Synthesis and layout of both levels to GDS                        |
| `make signoff`    | Layout, sign-off of both levels and the own checks (outside CI)   |
| `make own_checks` | Scan flush, four-state reset, flat timing and layout targets      |
| `make b0`         | The B0 ECO on the frozen base databases of both levels, with the top's port-track stage first |
| `make own_checks_b0` | The own checks on the B0 databases and constraints             |
| `make handoff`    | Hand-off views of both levels in both revisions, with manifests (`build/handoff/`); after `make signoff`, whose runs give the constraints' reference pins |
| `make drc_draws`  | Two further DRC draws of each level, with their windows counted   |
| `make timing_a0_b0` | The base timed under the B0 limits, by class (`timing_a0_base`, `timing_b0_b0` likewise) |
| `make model`      | The two protocol models (needs the Debian package `rumur`)        |

The build needs `FLOW_HOME` to name the installed flow that holds the ASAP7
platform, and writes under `build/`. Sign-off is the installed `signoff`
command, configured by `signoff/tfu_slice.toml` and `signoff/tfu_top.toml`
for A0 and `signoff/tfu_slice_b0.toml` and `signoff/tfu_top_b0.toml` for B0,
which include the specification's locked limits. Only its SIGNOFF PASS counts
as signed off. The tools behind each step and their versions are listed in
`tools/README.rst`.

## Documents

- `doc/interface.rst`: the interface specification (ports, formats,
  arithmetic, registers, ordering rules)
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking and the
  derivation of sizes and margins
- `doc/integration.rst`: rules for chip integration
- `doc/design_review.rst`: the design review table
- `doc/protocol_models.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
