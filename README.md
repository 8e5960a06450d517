# Lilypad-TFU

Lilypad-TFU is the ray-hit texture level-of-detail and filter unit of a
ray-tracing GPU. It derives each hit's level of detail from its ray cone,
reads the 2x2 texel footprints of one or two mip levels through a small
texture cache, and returns one bilinear or trilinear RGBA result per hit. The
GPU carries 40 units. The design is one top level, `tfu_top`, holding four
copies of one hardened partition, `tfu_slice`, on ASAP7 at 1.067 GHz
(0.937 ns at SS, 0.63 V, 100 C).

![Placed top level: four slices and the spine](doc/images/tfu_top.png)

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size with positive setup slack at SS. Clock trees, routing, GDS and the
whole sign-off runs are the next work, and every open item stands in
`signoff/pending` with its figure and cause.

The following table gives the targets against the measured results.

| Target                            | Specification      | Measured                         | Run, commit               |
|-----------------------------------|--------------------|----------------------------------|---------------------------|
| Slice setup WNS, placed, SS       | >= -47 ps          | +40.2 ps (FILTER_CHANNELS 4)     | run 006, c3fd8fc          |
| Top setup WNS, placed, SS         | >= -47 ps          | +16.6 ps                         | run 006, c3fd8fc          |
| Slice cells, placed               | about 24,000       | 25,046 (FILTER_CHANNELS 2)       | run 004, c3fd8fc         |
| Top own cells, synthesized        | about 13,000       | 17,776                           | run 001, c3fd8fc         |
| Workload rate                     | >= 995 per 1000    | 1000 hits per 1000 cycles        | bench `workload`, e7ca38f |
| Slice start utilization           | 52%                | 52.0%                            | own checks, 947f430       |
| SLVT share, placed                | <= 25%             | slice 11.4%, top 19.1%           | own checks, 947f430       |
| Hold, transition, skew, IR, DRC   | see the plan       | not measured before routing      |                           |

## Using the repository

| Command       | What it does                                                          |
|---------------|-----------------------------------------------------------------------|
| `make ci`     | The landing checks, as CI runs them (the test command)                |
| `make`        | Synthesis and layout of both levels through placement                 |
| `make model`  | The two protocol models (needs the Debian package `rumur`)            |
| `make own_checks` | Scan flush, four-state reset, flat timing and layout targets      |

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
