# Procida-SPR

Procida-SPR is the pileup-aware strip-pair rejector of a tracker module's
concentrator, implemented in sky130 (sky130_fd_sc_hd) at 80 MHz. It takes the
16 cluster slots that the aggregation block delivers in each cycle, pairs
every axial cluster with a stereo cluster inside a pointing window read from
on-chip tables, settles conflicting claims, and sends the best twelve space
points of each bunch crossing to the output-link block on a 120-bit bus. The
top level `spr_top` holds the router, the merger, eight 512x32 window SRAMs,
the configuration ring and a 72-bit raw-readout pass-through. The pairing
partition `spr_pair` is hardened once and placed four times.

![Placed top level](runs/spr_top_place.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed on their floorplans, with scan chains stitched, and both stop at
global route. No clock tree, detailed route or GDS exists yet, so the
sign-off runs so far pass only the function, coverage, mutant, size,
gate-level (synthesized netlist) and early checks. Every open item is listed
in `signoff/pending`.

## Targets and results

Slack figures are from placement with ideal clocks, since no clock tree is
built yet. The runs are recorded in `runs/runs.rst`; the bench figures come
from `signoff run signoff/spr_top.toml --only lock,design,bench,coverage,mutants`
and `signoff run signoff/spr_pair.toml --only lock,design,bench,mutants,gatesim,size`
on commit `1da37b4`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | partition -0.11 ns, top +1.18 ns placed (partition -0.60 ns at global route) | pair-5 `fc75614`, top-4 `c7e8814` |
| Hold, both corners | 0 ns, 50 ps uncertainty | partition -0.44 ns (reset removal), top +0.10 ns, no hold repair yet | pair-5, top-4 |
| Ring clock | 100 ns, 3 ns uncertainty | +45.0 ns partition, +45.1 ns top placed | pair-5, top-4 |
| Throughput | 2 cycles per crossing | 2.0 | bench, `1da37b4` |
| Latency, cluster to space point | at most 17 cycles | 17 | bench, `1da37b4` |
| Raw pass-through | exactly 2 cycles | 2 | bench, `1da37b4` |
| Insertion delay and skew | 6.0 ns, 0.7 ns | not measured, no clock tree | |
| Hold buffers | under 8% of cell area | not measured, no hold repair | |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4 | 527.62 x 791.52 um (1.50), 51% placed, met1 to met4 | pair-5 |
| Top outline | about 2:1, met5, channels at most 40 um | 3400 x 1970 um (1.73), met5, 40 um | top-4 |
| Global route overflow | none | partition 0, top 119,248 | pair-5, top-4 |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured | |
| Cells | about 86,000 (18,000 per partition, 14,000 top) | 107,748 (16,562 per partition, 41,500 top) at synthesis | pair-5, top-4 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | `1da37b4` |
| Mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `1da37b4` |
| Mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `1da37b4` |
| Gate-level bench, synthesized partition | every run from three random starts and all ones | 7 of 7 runs pass | `1da37b4` |

Four mutants survive and stay listed until a test reaches them. Two are not
visible at any port: a memory chip select left active for an empty lane,
whose read data nothing uses, and the lost reset of a group flag that the
minimum reset length flushes anyway. Two have no test yet: an inverted bit
of a router list's first-half stereo count, and `narrow_max` loading when no
update acts, which the specification's free timing of configuration loads
makes hard to observe.

The top's global route still overflows along both memory-to-partition
channels, and the partition's output sort misses the period at global
route. `signoff/pending` lists every check that cannot pass yet, with its
figure; the layout checks cannot run before a routed database and a GDS
exist. The top is almost three times its cell estimate (`doc/plan.rst`,
Size).

## What you need

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with
  `read_slang`) and OpenSTA.
- Verilator 5 and Icarus Verilog 13.
- Python 3.11 with its standard library.
- The sky130A kit in `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`).

## Building

| Command | What it does |
|---|---|
| `make test` | The CI checks: lock, design, bench and mutants, the four-state reset check, the partition flow through placement with its floorplan check, and the early sign-off checks of both levels |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make spr_pair-route` | Partition: synthesis, floorplan, power grid, scan, placement, global route |
| `make spr_pair-views` | Partition abstract (LEF) and timing views, one corner per session |
| `make spr_top-groute` | Top: synthesis, floorplan with power grid, placement, global route |

Every stage writes one database under `build/`, and reruns only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/`, `model/` | Top-level bench, generated cases and the reference model |
| `sdc/` | Constraints of both levels, with a file per mode |
| `flow/` | Flow settings and Tcl stages of both levels |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Interface specification, plan, port budgets, design review |
| `runs/` | Run table, run records and layout pictures |
