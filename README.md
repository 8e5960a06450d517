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

The base revision (A0) is **not signed off**. Both levels are routed and
streamed to GDS. The slice's whole sign-off run ends in SIGNOFF PASS (run
021). In the top's run every check passes but DRC, where two M4 rules flag
the slice's vias on the pins of the memories inside the slices. Those
memories have no layout, and the sign-off command draws a black box's pins
only where the box is placed in the top itself, so the two rows stand as tool
faults and the own check `nested_boxes` stands in for them: it places each
slice memory's pins in the top and finds every marker on them, in each of
three DRC draws. Flat timing of the whole unit passes in both modes at SS and
FF. Every open item stands in `signoff/pending` with its figure and cause.

**Base freeze.** The base (A0) database is frozen at commit a00b2e2, where a
clean-checkout `make signoff` gave SIGNOFF PASS for `tfu_slice`, SIGNOFF OPEN
for `tfu_top` with only the two tool rows open, and 13 of 13 own checks (run
021). From then on the base RTL, flow, constraints, floorplan, pins, macros
and clock tree stay as they are, so that `make` rebuilds the same base
database; a change to them needs a reason from a report or a failing test,
recorded in `runs/`. B0 is an ECO script on that database (`make b0`). Its
stages, B0 constraints and B0 sign-off configurations are in place, and its
sign-off and the release are not yet done.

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
| Top sign-off                         | SIGNOFF PASS    | OPEN on DRC (tool rows, nested memory pins) | 021            |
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

The other figures of the table come from run 019, whose final DEFs run 021
rebuilt byte for byte. `make signoff` rebuilds both levels from a clean
checkout to GDS and runs the sign-off command and the project's own checks.
It does not yet build or sign off B0.

## Using the repository

| Command           | What it does                                                      |
|-------------------|-------------------------------------------------------------------|
| `make ci`         | The landing checks, as CI runs them (the test command)            |
| `make`            | Synthesis and layout of both levels to GDS                        |
| `make signoff`    | Layout, sign-off of both levels and the own checks (outside CI)   |
| `make own_checks` | Scan flush, four-state reset, flat timing and layout targets      |
| `make b0`         | The B0 ECO on the frozen base databases of both levels            |
| `make drc_draws`  | Two further DRC draws of each level, with their windows counted   |
| `make timing_a0_b0` | The base timed under the B0 limits, by class (`timing_a0_base`, `timing_b0_b0` likewise) |
| `make model`      | The two protocol models (needs the Debian package `rumur`)        |

The build needs `FLOW_HOME` to name the installed flow that holds the ASAP7
platform, and writes under `build/`. Sign-off is the installed `signoff`
command, configured by `signoff/tfu_slice.toml` and `signoff/tfu_top.toml`,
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
