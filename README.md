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

![Routed partition, run pair-7](runs/spr_pair_final.png)

![Top global-route congestion, run top-6 at density 0.28](runs/spr_top_congestion.png)

**Status: not signed off.** The partition `spr_pair` is built to GDS and has
been through the whole sign-off run, which fails on the items listed in
`signoff/pending` (three items: one setup endpoint at -0.103 ns, 19 slew pins, and the figure record). The top level `spr_top` is placed with its
clock trees (setup -0.06 ns, hold +0.06 ns after the tree) but its global
route still overflows (75,962), so it has no
routed layout, GDS or whole sign-off run yet. The RTL is frozen at `fc75614`
(`doc/plan.rst`, RTL freeze).

## Targets and results

Figures come from the runs recorded in `runs/runs.rst`. The partition's
come from the whole sign-off run of pair-7 (`signoff run signoff/spr_pair.toml` on the layout of commit `bec8865`) and the own checks on the same layout; the function figures from
`signoff run signoff/spr_top.toml --only lock,design,bench,coverage,mutants`
and the partition's whole run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | -0.103 ns on 1 endpoint (sign-off), -0.022 ns flat | pair-7 |
| Partition hold, all corners | 0 ns, 50 ps uncertainty | +0.046 ns at ff | pair-7 |
| Partition clock | insertion 6.0 ns, skew 0.7 ns, slew 150 ps | 2.58 ns, 0.347 ns, 148 ps (sign-off); 2.65 ns and 0.31 ns (own check) | pair-7 |
| Partition slew | 0.75 ns | 19 pins over, worst 0.85 ns | pair-7 |
| Partition DRC, LVS, antennas, crossings, equivalence | clean | clean | pair-7 |
| Partition static IR drop | 1% | 0.0074% | pair-7 |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4 | 527.62 x 791.52 um (1.50), 56.9% final (51% placed), met1 to met4 | pair-7 |
| Partition hold buffers | under 8% of cell area | 0.76% | pair-7 |
| Partition scan shift | every chain | 6 of 6 chains pass | pair-7 |
| Four-state reset check | no unknown control output | passes | CI |
| Coverage | 90% of lines and branches | 99.3% lines, 98.6% branches | pair-7 |
| Top, setup and hold after the tree | 12.5 ns, 0 ns | -0.06 ns, +0.06 ns (OpenROAD, placement parasitics), 2,466 hold buffers | top-7 |
| Top insertion delay | 6.0 ns | mean register arrival 6.65 ns at the slow corner after the tree, so missed; memory clocks 7.4 to 8.0 ns | top-7 |
| Throughput | 2 cycles per crossing | 2.0 | bench |
| Latency, cluster to space point | at most 17 cycles | 17 | bench |
| Raw pass-through | exactly 2 cycles | 2 | bench |
| Top outline | about 2:1, met5, channels at most 40 um | 3500 x 2050 um (1.71), met5, 40 um | top-7 |
| Top global route overflow | none | 75,962 after the tree | top-7 |
| Cells | about 86,000 (18,000 per partition, 14,000 top) | 16,562 per partition, 41,500 top at synthesis | pair-7, top-7 |
| Mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `59c93f1` |
| Mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | pair-7 |

Three top mutants survive, and none of them can change a port under the
specification. An inverted bit of a router list's first-half stereo count
is also inverted in the register's hold path, so it is corrected before the
overflow counter reads it (a SymbiYosys proof of the two versions side by
side, run once from a scratch setup that is not committed, found them
equal from reset). A memory chip select left active for an empty lane only
adds a read whose data no valid lane uses. The lost reset of a group flag
is overwritten by its reset-held input at the first clock edge of any
reset.

The top's global route overflows where the router's logic packs at the west
end and along both memory channels. Wider channels, a lower density and
placement regions did not remove it (run top-6); the next step is
structural, and `signoff/pending` lists every open check with its figure.
The project's own checks (`scripts/flat_timing.sh`, `clock_arrival.sh`,
`hold_buffers.sh`, `scan_shift.sh`, `four_state.sh` and
`check_floorplan.py`) run in `make signoff` and each has a bad-input test;
they stand for the targets that `signoff` does not measure.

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
| `make test` | The CI checks: lock, design, bench, coverage and mutants, the four-state reset check, the partition flow through placement with its floorplan check, and the early sign-off checks of both levels |
| `make signoff` | Both levels to GDS, `signoff` on each, and the own checks: flat timing, clock arrival, hold buffers, outline and channels, four-state reset, scan shift; fails if any misses |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make spr_pair-gds` | Partition: synthesis, floorplan, power grid, scan, placement, clock trees, global and detailed route, fill, GDS |
| `make spr_pair-views` | Partition abstract (LEF) and timing views from the routed partition, one corner per session |
| `make spr_top-gds` | Top: synthesis, floorplan with power grid, placement, clock trees, global and detailed route, fill, GDS |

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
