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

![Routed top with its four partitions and eight memories, run top-8](runs/spr_top_final.png)

The routed partition (`runs/spr_pair_final.png`, run pair-8), both
placements and the top's congestion map after its repairs
(`runs/spr_top_congestion.png`, run top-8) lie beside it in `runs/`, with
the worst setup and hold paths of both levels' sign-off runs as report
excerpts and pictures (`runs/spr_*_worst_paths.txt` and `.svg`, written by
`make worst-paths`).

**Status: not signed off.** Both levels are built to GDS, each has been
through the whole sign-off run with a row in `runs/signoff.csv`, and
`make signoff` has run end to end on them (runs pair-8 and top-8; 5 of its
16 steps missed: the partition's and the top's outline checks, the top's
sign-off run, flat timing and clock arrival). It reused the stages already
built, so it was not a rebuild from a clean checkout. The
partition `spr_pair` fails on two items: 94 pins over the slew limit beside
diodes that the detailed route's antenna round added, and a clock slew of
151.95 ps against 150 ps. The top `spr_top` is a first, dirty pass: its
global route still overflows (44,499), the detailed route stopped after two
iterations with 384,227 violations, setup misses by 5.7 ns, and its scan
stitching left `scan_out` following the chains in functional operation,
which the placement now gates with `scan_en` (not yet routed). Every miss is listed with its figure in `signoff/pending`. The
RTL is frozen at `fc75614` (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures come from the runs recorded in `runs/runs.rst`. The partition's
come from the whole sign-off run of pair-8 (`signoff run
signoff/spr_pair.toml` on the layout of commit `ec21568`), the top's from
its whole sign-off run of top-8 (floorplan to clock tree from commit `ec21568`, global and detailed route from `d240450`)
and the project's own checks on both final layouts, run by `make signoff`.
The top was built against the partition views of pair-7, whose abstract is
identical to pair-8's; its sign-off run and the own checks read pair-8's
views, netlist, parasitics and GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | +0.191 ns (sign-off) | pair-8 |
| Partition hold, all corners | 0 ns, 50 ps uncertainty | +0.051 ns at ff | pair-8 |
| Partition clock | insertion 6.0 ns, skew 0.7 ns, slew 150 ps | 2.55 ns, 0.299 ns, 151.95 ps (sign-off), so slew missed | pair-8 |
| Partition slew | 0.75 ns | 94 pins over, worst 1.055 ns | pair-8 |
| Partition DRC, LVS, antennas, crossings, equivalence, gate-level bench | clean | clean | pair-8 |
| Partition static IR drop | 1% | 0.0065% | pair-8 |
| Partition power | | 19.65 mW over the workload | pair-8 |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4 | 527.62 x 791.52 um (1.50), 55.8% final, met1 to met4 | pair-8 |
| Partition hold buffers | under 8% of cell area | 0.77% | pair-8 |
| Partition scan shift | every chain | 6 of 6 chains pass | pair-8 |
| Four-state reset check | no unknown control output | passes | CI |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches (top), 99.3% and 98.6% (partition) | top-8, pair-8 |
| Throughput | 2 cycles per crossing | 2.0 | bench |
| Latency, cluster to space point | at most 17 cycles | 17 | bench |
| Raw pass-through | exactly 2 cycles | 2 | bench |
| Top global route overflow | none | 44,499 | top-8 |
| Top detailed route | no violation | 384,227 router violations, 2,803 antenna nets | top-8 |
| Top sign-off setup, hold | 0 ns | setup -5.739 ns at ss (1,351 of 11,031 endpoints), hold -2.061 ns at ss, -0.598 ns at ff | top-8 |
| Top clock | port skew 0.5 ns, slew 150 ps | port skew 1.867 ns, clock slew 1,236 ps, insertion 7.63 ns and skew 3.56 ns (sign-off) | top-8 |
| Top slew and capacitance | 0.75 ns, Liberty limits | 5,952 pins over the slew limit, 102 over capacitance | top-8 |
| Top DRC, LVS, antennas | clean | 25,917 deck violations, 1,545 shorts, 2,803 antenna nets | top-8 |
| Top crossings, equivalence with synthesis, grid, placement, macros, constraints | clean | clean | top-8 |
| Top gate-level bench | every test | fails at cycle 37 of every test: `scan_out` follows the chains in functional operation; with the scan outputs gated by `scan_en` (placement only, not routed) it passes every test | top-8 |
| Top netlist against RTL | equal | 316 of 4,990 registers differ in the router lists, not diagnosed | top-8 |
| Top power, IR drop | 2% drop | not measured: the workload fails on the final netlist | top-8 |
| Flat timing, whole hierarchy | 0 ns setup and hold | setup -5.116 ns (func, slow), hold -1.744 ns (slow) and -0.765 ns (fast) | top-8 |
| Clock arrival through the partitions | insertion 6.0 ns, skew 0.7 ns | 9.22 ns and 3.21 ns at the slow corner (3.66 and 1.29 fast); after the tree, before routing, the mean register arrival was 5.90 ns | top-8 |
| Memory clocks | 0 to 0.5 ns after their window registers | 2 of 16 pins inside at the slow corner (-1.00 to +1.67 ns), 8 of 16 at the fast corner | top-8 |
| Top hold buffers | under 8% of cell area | 1.51% | top-8 |
| Top scan shift | every chain | 32 of 32 chains pass, the partitions' 24 included | top-8 |
| Top outline | about 2:1, met5, partition channels at most 40 um | 3500 x 2300 um (1.52), so the 2:1 shape is missed, met5, 40 um | top-8 |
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

The top's global route overflows where the router's outputs enter the
north memory channel at the west end. Wider channels (300 um) and sparser
met4 straps halved it; a wider west column, 400 um channels and blockages
over the channels made it worse (run top-8). The router lists are one flat
crossbar whose registers the placer scatters over the west end and the
north channel, and the congestion takes the clock tree with it: built at
5.90 ns mean arrival, it reads 9.22 ns at its latest sink once routed. The
next step is structural (`runs/runs.rst`, top-8). The project's own checks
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
in `DIR` instead of the partition's own; run top-8 was built so, against a
copy of pair-7's views.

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
