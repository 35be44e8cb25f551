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

![Top with its four partitions and eight memories after a detailed route of seven iterations that is not clean, run top-18](runs/spr_top_final.png)

The routed partition (`runs/spr_pair_final.png`, run pair-12), both
placements (`runs/spr_pair_place.png` from pair-12, `runs/spr_top_place.png`
the top's placement density from top-15, the placement that top-17 and
top-18 route) and the top's congestion map after its repairs
(`runs/spr_top_congestion.png`, top-23 at commit `2966912`, the global route after repair) lie beside it in `runs/`, with
the worst setup and hold paths of both levels' sign-off runs as report
excerpts and pictures (`runs/spr_*_worst_paths.txt` and `.svg`, written by
`make worst-paths` and `make worst-paths-top`; the partition's from
pair-12's whole sign-off run, the top's from the timing and layout
sign-off of top-18).

**Status: the partition is signed off by `signoff`; the top is not.**
The partition's sign-off ran again at commit `e27422a` on pair-12's
databases: `SIGNOFF PASS spr_pair` with 28 checks, and with 29 under the
release bars (`signoff run --release`).
The partition `spr_pair` of pair-12 (`make signoff` from a clone at commit
`a8b324c`) passes the whole sign-off run (`SIGNOFF PASS spr_pair`, 27
checks) with its new pins and the 50% outline (557.52 x 837.76 um, 50.8%
final), and the project's outline check.

The top is laid out along its data flow on a 4140 x 2430 um die, with a
designed clock trunk, each router list fenced in front of its own
partition and the merger fenced in the south channel (`doc/plan.rst`,
Floorplan). Run top-25 (commits `f4260a4` to `9ba3fe4`) took three
changes read from trial t50's sign-off run: the long wires' repeaters
spaced 900 um apart in place of 230 um (`flow/spr_top/repeaters.tcl`),
each partition's member registers in its own list's fence (design review
M1 to M5), and the partition abstract's drain areas on its outputs. Its
setup after the global route stage reads -0.21 ns (5 endpoints, all on
list 3's cluster inputs) where top-23's read -1.16 ns (TNS -140 ns), its
detailed route ends at 12 violations after 24 iterations, and the routed
ECO's first measure reads setup -0.369 ns and hold -0.142 ns where the
same route of top-24 read -1.603 ns and -0.145 ns (`runs/runs.rst`,
top-24 and top-25). The route leaves 856 nets over the antenna rule,
which the routed ECO's two antenna passes take down (322 left after the
first) at the cost of 12 to 20 route violations. No top on this floorplan
has yet been through the final stage and a whole sign-off run: top-25's
routed ECO stopped on three flow faults (a name lookup, two slew buffers
that the legalizer could not place, then a crash in the incremental global
route after such a buffer was removed), each fixed, and in its fifth run
the route of its timing repair (4,497 nets rerouted) was still running
when this was written. Where the table
below has no figure from top-25 it gives trial t50's (sign-off's timing
and layout groups on a route without the routed ECO), top-18's or
top-11's. Every miss stands with its figure in `signoff/pending`.

## Targets and results

Figures come from the runs recorded in `runs/runs.rst`. The partition's
sign-off figures come from pair-12 (`make signoff` from a clone at commit
`a8b324c`, the partition's stages built at the same content in the working
tree and read as up to date). That run was stopped in the top's detailed
route, so the partition's own checks (clock arrival, hold buffers, scan
shift) were run on pair-12's final database by their scripts from the
working tree at commit `0362ca1`. The top's come from top-18 where it is named (a development run at commit `9394c3d`, new floorplan, on a detailed route of seven iterations that is not clean, judged by `signoff run --only timing,layout` and the own checks), from top-17 (commits `0b06350` to `a7ee7ca`, the same floorplan) and otherwise from top-11 (`make signoff` at `7ecc353`, old floorplan),
with top-10 (`make signoff` from a clean checkout at commit `323c071`) in
parentheses. The own checks are those that `make signoff` runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | +0.287 ns (sign-off) | pair-12 |
| Partition hold, all corners | 0 ns, 50 ps uncertainty | +0.014 ns | pair-12 |
| Partition clock | insertion 6.0 ns, skew 0.7 ns, slew 150 ps | clock slew 110.04 ps at tt, port skew 0.114 ns at ss (sign-off); insertion 2.59 ns and skew 0.307 ns at the slow corner, 1.03 and 0.160 ns fast (own clock-arrival check) | pair-12 |
| Partition slew | 0.75 ns | none over | pair-12 |
| Partition DRC, LVS, antennas, crossings, equivalence, RTL, gate-level bench | clean | clean | pair-12 |
| Partition static IR drop | 1% | 0.0068% | pair-12 |
| Partition power | | 20.35 mW over the workload | pair-12 |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4; die 425,000 to 490,000 um2 | 557.52 x 837.76 um (1.50), 467,068 um2, 50.8% final, met1 to met4 | pair-12 |
| Partition hold buffers | under 8% of cell area | 1.83% | pair-12 |
| Partition scan shift | every chain | 6 of 6 chains pass | pair-12 |
| Four-state reset check | no unknown control output | passes | CI run of `22501cb` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches (top), 99.3% and 98.6% (partition) | top-11, pair-12 |
| Throughput | 2 cycles per crossing | 2.0 | bench |
| Latency, cluster to space point | at most 17 cycles | 17 | bench |
| Raw pass-through | exactly 2 cycles | 2 | bench |
| Top global route overflow | none | 105 at the first global route, 70 (1 in each of 69 routing cells, most in the merger's fence) after the stage's repair (top-25); 121 in top-23 and t50, 836 in top-22, 24,062 on the old floorplan (top-11) | top-25 (top-23, top-22, top-11) |
| Top detailed route | no violation | open: 12 violations after 24 iterations (top-25; 8 in top-23, t50 and top-24), then 12 and 20 after the routed ECO's two antenna passes of 20 iterations each (top-25's first ECO); sign-off's router check found 20 rule violations (6 shorts) on t50's route after the route stage's two antenna rounds; old floorplan 19,154 (top-11) | top-25 (t50, top-11) |
| Top sign-off setup, hold | 0 ns | not yet read by sign-off on top-25: setup -0.369 ns (TNS -5.43 ns) and hold -0.142 ns on the routed ECO's extraction of its route at ss and ff, before repair, and -0.21 ns after the global route stage; on t50's route sign-off read setup -1.858 ns at ss in func (a window read into `u_pair2`, an estimate on the memory's typical-only view, then -1.856 ns from the shared slot registers into list 2, design review C2), 1,201 of 11,211 endpoints (TNS -710.4 ns); hold -0.025 ns at ff and -0.021 ns at tt, from a table port and `u_pair2` into the merger; on t50's route without the routed ECO (top-18 with the crossbar: -1.486 ns and +0.038 ns; top-11: -2.993 and -1.803 ns) | top-25, t50 (top-18, top-11) |
| Top clock | port skew 0.5 ns, slew 150 ps | port skew passes in both modes; clock slew 283.96 ps at tt on the main clock's leaf nets, 193 of 4,763 pins over (t50's route without the routed ECO); top-18: 313.99 ps, 144 pins over; top-11: port skew 2.162 ns in shift, slew 484.55 ps | t50 (top-18, top-11) |
| Top slew and capacitance | 0.75 ns, Liberty limits | 3,784 pins over the slew limit at ss (worst the route's diodes on long nets, 1.845 ns; 45 at tt), 4 over capacitance, on t50's route without the routed ECO (top-18: 6,281 and 14); every port buffered | t50 (top-18) |
| Top DRC, LVS, antennas | clean | antennas: 188 nets on t50's route after the route stage's two antenna rounds, without the routed ECO (top-18: 1,537); DRC and LVS not run on the new floorplan: 6,178 deck violations (4,189); 327 shorts, 10 faults at the memories' edges and 5 at the partitions' (124, 119, 2) | t50; top-11 (top-10) |
| Top crossings, equivalence with synthesis, grid, placement, macros, constraints, gate-level bench | clean | clean | top-11, top-10 |
| Top netlist against RTL | equal | equal: 4,964 of 4,990 registers proved, the rest in 64 random runs without a difference (top-10, with memory inference: 316 registers paired with the wrong RTL bits, see `runs/runs.rst`) | top-11 (top-10) |
| Top levels | partitions signed off | `spr_pair` reads PASS; the item failed only on its stale pending row, now removed | top-11 |
| Top power, IR drop | 2% drop | 125.3 mW over the workload, 0.58% static drop (estimates: memories and partitions from their views) | top-18 |
| Flat timing, whole hierarchy | 0 ns setup and hold | setup -0.917 ns (func, slow, TNS -73.1 ns), hold -0.010 ns (fast, func and shift), on a seven-iteration route (top-17: -1.201 and -0.017 ns; top-11: -2.577 and -1.372 ns) | top-18 (top-11) |
| Clock arrival through the partitions | insertion 6.0 ns, skew 0.7 ns (main clock) | insertion 5.58 ns and skew 0.87 ns at the slow corner, 2.25 and 0.38 ns fast, with the designed trunk; the skew runs from the port registers in the west (4.72 ns) to the east memories (5.58 ns). The ring clock's insertion, reported beside it without a limit (plan, Clocks), reads 6.11 ns slow and 2.44 ns fast (top-11: 10.74 and 3.77 ns slow) | top-18 (top-11) |
| Memory clocks | 0 to 0.5 ns after their window registers | 6 of 16 at the slow corner and 8 of 16 fast on the routes, the others up to 0.33 ns early (16 of 16 on placement parasitics after the tree; top-11: 2 of 16 slow) | top-18 (top-11) |
| Top hold buffers | under 8% of cell area | 1.50% with the four partitions | top-18 |
| Top scan shift | every chain | 32 of 32 chains pass, the partitions' 24 included | top-11, top-10 |
| Top outline | about 2:1, met5, partition channels at most 40 um; die at most 10.12 mm2 | 4140 x 2430 um (1.70, 10.06 mm2), met5, 40 um; the floorplan check passes on the placement | top-15 |
| Cells | about 86,000 (18,000 per partition, 42,000 top at RTL freeze) | 16,562 per partition; top 46,551 at synthesis with its units kept as modules and the compaction network (48,824 with the crossbar, top-12; 41,414 flat in top-11), under the specification's 1.5 times 42,000 | pair-12, trial t42 |
| Mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors proved unable to change a port (`make formal`) | CI run of `c3d46ba` (and of `22501cb` before the compaction network) |
| Mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | pair-12 |

Three top mutants survive the mutant check of run top-11, and two of them
are proved unable to change a port. `make formal` reruns those proofs
outside CI (3 min 52 s). Each proof pairs the original module with a
mutated copy that `formal/mutate.py` generates into `build/formal/`; both
start from one power-up state in reset, and SymbiYosys proves by
k-induction with z3 that every output stays equal. An inverted bit of a
router list's first-half stereo count is also inverted in the register's
hold path, so it is corrected before the overflow counter reads it; this is
proved on the router list driven by the port stage, as in the top (14 s).
The lost reset of a partition's group flag is overwritten by its reset-held
input at the first clock edge of any reset; this is proved on `spr_pair`
(218 s), with resets acting at clock edges, as the reset synchronizer
ensures while `test_mode` is low. `make formal-fail-test` runs the same flow
on two mutants that do change a port and passes only when both end in a
counterexample at a port. It leaves out the lemmas that pair each register
with its twin, since on the RTL of `c3d46ba` the search otherwise stopped
at a differing register before the port showed the change. The third survivor, a memory chip select left active for an
empty lane, breaks the plan's rule (Window memories) that chip selects are
inactive for empty lanes, which no port shows. The memory model (`tb/sram_model.sv`)
now reports every clock edge's chip selects and write enable to the bench,
which checks them against the lanes that its own stimulus makes valid. All
ten tests fail on that mutant (first at cycle 39, "chip select of
u_table_a2 port 0 active in cycle 38 (group 0), but lane 2 of pair 2 is
empty") and pass on the RTL in sign-off's own bench check (33 s for all
ten). A first version bound a monitor into the design, which sign-off's
design check refuses. In the CI run of commit `22501cb` the mutant check
catches it: 29 of 30 mutants and 19 of 20 in control are caught, and the
two that survive are the two proved above. The rule's other half, selects held inactive while
`scan_en` or `test_mode` is high, is not exercised, since the bench holds
both low.

The router lists' compaction network (commit `c3d46ba`, `doc/plan.rst`,
RTL freeze) moved the draw. Its first mutant check left a merger mutant
alive: one term of the score comparison between the fifth point of pair 2
and the fifth point of pair 3 inverted. The bench's merger probes put a
point of one pair beside only one or two points of the others, so no
crossing ever held five points in both pairs. The pairing test now also
sends 600 crossings with six points in each of two pairs, kept by the case
generator while each shows a comparison that the earlier ones did not
(2,875 of the 3,672 comparisons between two partitions, counted by the bit
that decides each and by its direction). Sign-off's mutant check on the
RTL of `c3d46ba` then catches 29 of 30 mutants and 19 of 20 in control, and
the two that survive are again the two proved above. The case generator's
count of merger comparison goals (one point's comparisons misjudging one
score bit) had counted a crossing with fewer than twelve points as showing
every such fault, because an empty rank read as a changed output; counted
only where the output changes, the pairing test shows 377 of the 384 (the
generated cases are unchanged, since no probe is chosen by those goals).

The top is laid out along its data flow: each router list is fenced in the
north channel in front of its own partition, the merger in the south
channel, and the die is 4140 x 2430 um (1.70:1, 10.06 mm2). Its global
route overflowed by 24,062 on the old floorplan (top-11), by 11,796 on the
first one along the data flow (top-13), and by 1,047 now (top-18). Three
causes were read from the congestion reports and fixed at their source: the
scan stitching crossed the partition row in every column (the top's chains
now stay on one side of it), the partition row's edge sat 0.06 um above a
global-routing cell edge so that every north pin counted as overflow, and
the channels and the merger fence were too shallow for the buses that turn
there (runs top-14 and top-15). The clock is a designed trunk of
`clkbuf_16` spines with a tap for each region and each partition, balanced
by delay pads at both corners, with the stock tree builder working only
below the taps (run top-16); the ring clock's pin buffer stays beside its
pin, with lines of `clkbuf_16` to its trees, and its long nets are split
(run top-18). With the crossbar the router lists' fences ran short of
met1 and the detailed route did not end within a working day (top-17,
top-18); with the compaction network and every fence sized for the
repairs' growth it leaves 8 violations after 24 iterations (top-23). The antenna repair on the global routes only
moves wires up a layer, since its diodes took setup from -0.10 to -5.45 ns
(run top-9), and the routed ECO repairs what is left. The project's own
checks (`scripts/flat_timing.sh`, `clock_arrival.sh`, `hold_buffers.sh`,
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
| `make test` | The CI checks: lock, design, bench, coverage and mutants, the four-state reset check, the compaction proof and its failure test, the partition flow through placement with its floorplan check, and the early sign-off checks of both levels |
| `make signoff` | Both levels to GDS, `signoff` on each, and the own checks: flat timing, clock arrival, hold buffers, outline and channels, four-state reset, scan shift; fails if any misses, and counts a level as passed only on `SIGNOFF PASS` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make worst-paths` | Writes the worst-path excerpts and pictures of both levels from their last sign-off runs |
| `make worst-paths-top` | Writes the top's alone from another sign-off folder (`TOP_SIGNOFF_DIR`), named with its run (`TOP_SIGNOFF_RUN`) |
| `make handoff` | Writes the hand-off views of both levels into `build/handoff/` from their final databases, without rebuilding either: GDS, LEF, netlists with and without supplies, Liberty and SPEF at the slow, typical and fast corners, the SDC of each mode, and copies of the port-budget and clock-arrival tables. It then reads the views back and times the top from its own model against the flat hierarchy, to within 0.1 ns at every port |
| `make clock-table RUN="..."` | Writes `doc/clock_arrival.rst`, the clock arrival of every sink class at both corners and in each mode, from the final databases of both levels; fails when a figure misses its limit |
| `make budgets-table RUN="..."` | Writes the flat-timing section of `doc/budgets.rst`, every partition copy's port budgets against flat timing at both corners; fails when a copy breaks its budget |
| `make formal` | Proves with SymbiYosys that the surviving top mutants change no port (outside CI); `make formal-fail-test` shows the same flow failing on mutants that do |
| `make formal-compact` | Proves with ABC that the router list's compaction network gives the outputs of the RTL freeze's gather at both of its widths; `make formal-compact-fail-test` shows the proof failing on a broken network (both in CI) |
| `make spr_pair-gds` | Partition: synthesis, floorplan, power grid, scan, placement, clock trees, global and detailed route, routed ECO, fill, GDS |
| `make spr_pair-views` | Partition abstract (LEF) and timing views from the routed partition, one corner per session |
| `make spr_pair-views-cts` | The same views from the partition's clock trees (`build/spr_pair/views_cts`), so that the top can be built against them (`TOP_PAIR_VIEWS`) while the partition is routed; sign-off always reads the routed partition's views |
| `make spr_top-gds` | Top: synthesis, floorplan with power grid, placement with scan stitching, clock trunk and trees, global and detailed route, routed ECO, fill, GDS |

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
