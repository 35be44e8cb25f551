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

![Routed top with its four partitions and eight memories, run top-10](runs/spr_top_final.png)

The routed partition (`runs/spr_pair_final.png`, run pair-11), both
placements and the top's congestion map after its repairs
(`runs/spr_top_congestion.png`, run top-9) lie beside it in `runs/`, with
the worst setup and hold paths of both levels' sign-off runs as report
excerpts and pictures (`runs/spr_*_worst_paths.txt` and `.svg`, written by
`make worst-paths`).

**Status: the partition is signed off by `signoff`; the top is not.**
`make signoff` has rebuilt both levels from a clean checkout to GDS and run
`signoff` and the own checks on each: at commit `323c071` (runs pair-10 and
top-10, 3 h 53 min) and at commit `7ecc353` (runs pair-11 and top-11). The
partition `spr_pair` of pair-11 passes the whole sign-off run (`SIGNOFF
PASS spr_pair`, 26 checks), since the routed ECO now repairs the slew
misses that the detailed route's antenna round left (89 in pair-9 and
pair-10, none after it); it misses only the project's outline target
(55.8% utilization against 47 to 53%). A trial with a larger die (u50,
557.52 x 837.76 um) passes both the sign-off run and the outline check,
but the top has not been built against it. The top `spr_top` (run top-10)
is open on routing, DRC, LVS, antennas, timing, clocks, electrical and
levels: its global route overflows by 15,573, the detailed route stops
after seven iterations with 9,780 violations, setup misses by 2.45 ns and
hold by 1.20 ns. Every miss is listed with its figure in
`signoff/pending`. The RTL is frozen at `fc75614` (`doc/plan.rst`, RTL
freeze).

## Targets and results

Figures come from the runs recorded in `runs/runs.rst`: the partition's
from pair-11 (`make signoff` from a clean checkout at commit `7ecc353`;
its sign-off run was repeated at commit `e46a1b5` on the same layout once
the stale pending row for its slew was removed), the top's from top-10
(`make signoff` from a clean checkout at commit `323c071`). The own checks
are those that `make signoff` runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | +0.060 ns (sign-off) | pair-11 |
| Partition hold, all corners | 0 ns, 50 ps uncertainty | +0.056 ns | pair-11 |
| Partition clock | insertion 6.0 ns, skew 0.7 ns, slew 150 ps | clock slew 132.26 ps at tt, port skew 0.171 ns at ss (sign-off); insertion 2.60 ns and skew 0.298 ns at the slow corner (own clock-arrival check, pair-10) | pair-11, pair-10 |
| Partition slew | 0.75 ns | none over, worst 0.748 ns | pair-11 |
| Partition DRC, LVS, antennas, crossings, equivalence, RTL, gate-level bench | clean | clean | pair-11 |
| Partition static IR drop | 1% | 0.0066% | pair-11 |
| Partition power | | 19.67 mW over the workload | pair-11 |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4 | 527.62 x 791.52 um (1.50), 55.8% final, met1 to met4; trial u50: 557.52 x 837.76 um, 50.6% | pair-11, u50 |
| Partition hold buffers | under 8% of cell area | 0.80% | pair-10 |
| Partition scan shift | every chain | 6 of 6 chains pass | pair-10 |
| Four-state reset check | no unknown control output | passes | pair-10, CI |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches (top), 99.3% and 98.6% (partition) | top-10, pair-11 |
| Throughput | 2 cycles per crossing | 2.0 | bench |
| Latency, cluster to space point | at most 17 cycles | 17 | bench |
| Raw pass-through | exactly 2 cycles | 2 | bench |
| Top global route overflow | none | 15,573 | top-10 |
| Top detailed route | no violation | 9,780 router violations after seven iterations; sign-off router check 13,324 and 2,490 shorts | top-10 |
| Top sign-off setup, hold | 0 ns | setup -2.448 ns at ss (797 of 11,031 endpoints), hold -1.195 ns at ss, -0.686 ns at tt, -0.403 ns at ff; recovery -0.628 ns | top-10 |
| Top clock | port skew 0.5 ns, slew 150 ps | port skew 0.733 ns, clock slew 1,597.9 ps (gated leaves of the router lists) | top-10 |
| Top slew and capacitance | 0.75 ns, Liberty limits | 4,467 pins over the slew limit at ss (worst the `ring_clk` root buffer, 3.04 ns), 25 over capacitance; 178 ports without a buffer | top-10 |
| Top DRC, LVS, antennas | clean | 4,189 deck violations; 124 shorts, 119 faults at the memories' edges and 2 at the partitions'; 1,654 antenna nets | top-10 |
| Top crossings, equivalence with synthesis, grid, placement, macros, constraints, gate-level bench | clean | clean | top-10 |
| Top netlist against RTL | equal | 316 of 4,990 registers paired with the wrong RTL bits (memory inference, see `runs/runs.rst`); the top synthesized without it passes the check on its floorplan | top-10 |
| Top power, IR drop | 2% drop | 212.5 mW over the workload, 0.78% static drop | top-10 |
| Flat timing, whole hierarchy | 0 ns setup and hold | setup -2.086 ns (func, slow), hold -1.045 ns (slow) and -0.549 ns (fast) | top-10 |
| Clock arrival through the partitions | insertion 6.0 ns, skew 0.7 ns | insertion 7.74 ns (latest 8.13 ns) and skew 1.82 ns at the slow corner, 3.47 and 1.10 ns fast | top-10 |
| Memory clocks | 0 to 0.5 ns after their window registers | 5 of 16 pins inside at the slow corner, 12 of 16 at the fast corner | top-10 |
| Top hold buffers | under 8% of cell area | 1.57% with the four partitions (2.71% of the top's own cells) | top-10 |
| Top scan shift | every chain | 32 of 32 chains pass, the partitions' 24 included | top-10 |
| Top outline | about 2:1, met5, partition channels at most 40 um | 4400 x 2300 um (1.91), met5, 40 um; the floorplan check passes | top-10 |
| Cells | about 86,000 (18,000 per partition, 14,000 top) | 16,562 per partition, 41,500 top at synthesis (41,426 without memory inference) | pair-11, top-10 |
| Mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | top-10 |
| Mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | pair-11 |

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
`scan_shift.sh`, `four_state.sh`, `check_floorplan.py` and
`signoff_level.sh`, which reads `signoff`'s verdict line) run in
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
| `make signoff` | Both levels to GDS, `signoff` on each, and the own checks: flat timing, clock arrival, hold buffers, outline and channels, four-state reset, scan shift; fails if any misses, and counts a level as passed only on `SIGNOFF PASS` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make worst-paths` | Writes the worst-path excerpts and pictures of both levels from their last sign-off runs |
| `make spr_pair-gds` | Partition: synthesis, floorplan, power grid, scan, placement, clock trees, global and detailed route, routed ECO, fill, GDS |
| `make spr_pair-views` | Partition abstract (LEF) and timing views from the routed partition, one corner per session |
| `make spr_top-gds` | Top: synthesis, floorplan with power grid, placement, clock trees, global and detailed route, fill, GDS |

Every stage writes one database under `build/`, and reruns only when the
content of its inputs changes.
`make signoff TOP_PAIR_VIEWS=DIR` builds the top against the partition views
in `DIR` instead of the partition's own; runs top-8 and top-9 were built so,
against a copy of pair-7's views. The partition's chain includes a routed
ECO (`flow/spr_pair/eco.tcl`, `make spr_pair-eco`): it reads wires
extracted in a session of its own, upsizes the drivers of slew and
capacitance misses (a `buf_8` after a driver with no larger size), reroutes
what changed and repeats, up to three rounds.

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
