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

![Routed top with its four partitions and eight memories, run top-9](runs/spr_top_final.png)

The routed partition (`runs/spr_pair_final.png`, run pair-9), both
placements and the top's congestion map after its repairs
(`runs/spr_top_congestion.png`, run top-9) lie beside it in `runs/`, with
the worst setup and hold paths of both levels' sign-off runs as report
excerpts and pictures (`runs/spr_*_worst_paths.txt` and `.svg`, written by
`make worst-paths`).

**Status: not signed off.** Both levels are built to GDS and each has been
through the whole sign-off run with a row in `runs/signoff.csv`. The
partition `spr_pair` (run pair-9) misses one item: 89 pins over the slew
limit (worst 0.957 ns) on long nets and beside diodes that the detailed
route's antenna round added; its clock slew now passes at 132.28 ps, since
heavy leaf buffers become `clkbuf_16`. The top `spr_top` (run top-9) now
sits on a 4400 x 2300 um die, which gives the router and the merger room at
the ends: its global route overflows by 14,745 (44,499 in top-8), the
detailed route stops after seven iterations with 8,068 violations
(384,227), setup misses by 2.29 ns (5.74) and hold by 1.42 ns (2.06), and
the gate-level bench, power (212.5 mW) and IR drop (0.80%) now pass. Every
miss is listed with its figure in `signoff/pending`. `make signoff` ran end
to end in run top-8; for top-9 its steps were run one by one on stages
already built, and no run has yet rebuilt both levels from a clean
checkout. The RTL is frozen at `fc75614` (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures come from the runs recorded in `runs/runs.rst`. The partition's
come from the whole sign-off run of pair-9 (`signoff run
signoff/spr_pair.toml` on the layout of commit `a7886a0`) where that run
measured them, and from pair-8 (commit `ec21568`) for the outline, hold
buffers and scan shift, the top's from
its whole sign-off run of top-9 (layout of commit `4386562`, built against
the partition views of pair-7, whose abstract is identical to pair-8's;
the sign-off run and the own checks read pair-8's views, netlist,
parasitics and GDS). The own checks are those that `make signoff` runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | +0.055 ns (sign-off; +0.191 ns in pair-8) | pair-9 |
| Partition hold, all corners | 0 ns, 50 ps uncertainty | +0.056 ns | pair-9 |
| Partition clock | insertion 6.0 ns, skew 0.7 ns, slew 150 ps | clock slew 132.28 ps at tt, port skew 0.171 ns at ss (sign-off); pair-8 read 2.55 ns insertion and 0.299 ns skew, and 151.95 ps slew | pair-9 |
| Partition slew | 0.75 ns | 89 pins over, worst 0.957 ns | pair-9 |
| Partition DRC, LVS, antennas, crossings, equivalence, gate-level bench | clean | clean | pair-9 |
| Partition static IR drop | 1% | 0.0062% | pair-9 |
| Partition power | | 19.67 mW over the workload | pair-9 |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4 | 527.62 x 791.52 um (1.50), 55.8% final, met1 to met4 | pair-8 |
| Partition hold buffers | under 8% of cell area | 0.77% | pair-8 |
| Partition scan shift | every chain | 6 of 6 chains pass | pair-8 |
| Four-state reset check | no unknown control output | passes | CI |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches (top), 99.3% and 98.6% (partition) | top-8, pair-8 |
| Throughput | 2 cycles per crossing | 2.0 | bench |
| Latency, cluster to space point | at most 17 cycles | 17 | bench |
| Raw pass-through | exactly 2 cycles | 2 | bench |
| Top global route overflow | none | 14,745 | top-9 |
| Top detailed route | no violation | 8,068 router violations after seven iterations; sign-off router check 11,584 | top-9 |
| Top sign-off setup, hold | 0 ns | setup -2.290 ns at ss (545 of 11,031 endpoints), hold -1.417 ns at ss, -0.497 ns at ff | top-9 |
| Top clock | port skew 0.5 ns, slew 150 ps | port skew 0.892 ns, clock slew 1,647.7 ps | top-9 |
| Top slew and capacitance | 0.75 ns, Liberty limits | 4,150 pins over the slew limit, 14 over capacitance | top-9 |
| Top DRC, LVS, antennas | clean | 3,926 deck violations, 71 shorts, 1,632 antenna nets | top-9 |
| Top crossings, equivalence with synthesis, grid, placement, macros, constraints | clean | clean | top-9 |
| Top gate-level bench | every test | passes (its stale pending row made the item fail in that run; the row is removed) | top-9 |
| Top netlist against RTL | equal | 316 of 4,990 registers differ in the router lists, not diagnosed | top-8, top-9 |
| Top power, IR drop | 2% drop | 212.5 mW over the workload (138.4 mW of it the memories), 0.80% static drop (stale pending rows removed as for gatesim) | top-9 |
| Flat timing, whole hierarchy | 0 ns setup and hold | setup -1.769 ns (func, slow), hold -1.251 ns (slow) and -0.678 ns (fast) | top-9 |
| Clock arrival through the partitions | insertion 6.0 ns, skew 0.7 ns | 8.17 ns and 1.87 ns at the slow corner (3.55 and 1.08 fast) | top-9 |
| Memory clocks | 0 to 0.5 ns after their window registers | 8 of 16 pins inside at the slow corner, 9 of 16 at the fast corner | top-9 |
| Top hold buffers | under 8% of cell area | 1.48% | top-9 |
| Top scan shift | every chain | 32 of 32 chains pass, the partitions' 24 included | top-9 |
| Top outline | about 2:1, met5, partition channels at most 40 um | 4400 x 2300 um (1.91), met5, 40 um; the floorplan check passes | top-9 |
| Cells | about 86,000 (18,000 per partition, 14,000 top) | 16,562 per partition, 41,512 top at synthesis | pair-8, top-8 |
| Mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | top-8 |
| Mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | pair-8 |

Three top mutants survive, and none of them can change a port under the
specification. An inverted bit of a router list's first-half stereo count
is also inverted in the register's hold path, so it is corrected before the
overflow counter reads it (a SymbiYosys proof of the two versions side by
side, run once from a scratch setup that is not committed, found them
equal from reset). A memory chip select left active for an empty lane only
adds a read whose data no valid lane uses. The lost reset of a group flag
is overwritten by its reset-held input at the first clock edge of any
reset.

The top's congestion came from where the placer put the logic, not from
the channels' width: in top-8 two thirds of the overflow lay over the
partitions and memory a0, where about 400 nets crossed the partition row
on met5 alone. On a 4400 um die the router and the merger move to the ends
by themselves, and the overflow fell to 12,981 in the placement judge; the
fences that hold them there explicitly (`TOP_FENCES=1`) made it worse
(69,612). What still overflows lies over the partitions: the merger's
registers and the table ports still straddle the row. The antenna repair
on the global routes now only moves wires up a layer, since its diodes
took setup from -0.10 to -5.45 ns (run top-9). The project's own checks
(`scripts/flat_timing.sh`, `clock_arrival.sh`, `hold_buffers.sh`,
`scan_shift.sh`, `four_state.sh` and `check_floorplan.py`) run in
`make signoff` and each has a bad-input test; they stand for the targets
that `signoff` does not measure.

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
| `make worst-paths` | Writes the worst-path excerpts and pictures of both levels from their last sign-off runs |
| `make spr_pair-gds` | Partition: synthesis, floorplan, power grid, scan, placement, clock trees, global and detailed route, fill, GDS |
| `make spr_pair-views` | Partition abstract (LEF) and timing views from the routed partition, one corner per session |
| `make spr_top-gds` | Top: synthesis, floorplan with power grid, placement, clock trees, global and detailed route, fill, GDS |

Every stage writes one database under `build/`, and reruns only when the
content of its inputs changes.
`make signoff TOP_PAIR_VIEWS=DIR` builds the top against the partition views
in `DIR` instead of the partition's own; runs top-8 and top-9 were built so,
against a copy of pair-7's views. `make spr_pair-eco` runs the partition's
ECO on its routed database (slew and capacitance on extracted wires); it is
not part of the chain yet, since its detailed route kept refusing nets and
did not finish on pair-9.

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
