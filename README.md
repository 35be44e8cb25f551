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

![Top with its four partitions and eight memories after its final stage, run top-29](runs/spr_top_final.png)

The routed partition (`runs/spr_pair_final.png`), both placements
(`runs/spr_pair_place.png`, `runs/spr_top_place.png`) and the top's
congestion map after the global route stage's repair
(`runs/spr_top_congestion.png`) lie beside it in `runs/`, each with the run
that made it in `runs/runs.rst`, and so do the worst setup and hold paths of
both levels' sign-off runs as report excerpts and pictures
(`runs/spr_*_worst_paths.txt` and `.svg`, written by `make worst-paths` and
`make worst-paths-top`).

**Status: the partition is signed off by `signoff`; the top is not.**
The partition `spr_pair` of run pair-13 passes the whole sign-off run
(`SIGNOFF PASS spr_pair`, 29 checks, commit `43419d3`), and its rebuild
from an empty build folder, pair-14 (commit `d2aebac`, whose abstract
gives the partition's outputs no drain area), passes it again (28 checks)
with the same figures; so does pair-15 (commit `4a5541e`), built again
from an empty folder on another machine. The top of run top-29 (`make
spr_top-gds TOP_PAIR_VIEWS=build/spr_pair/views_cts` at commit `4a5541e`,
built from an empty folder against pair-15) has been through the final
stage and sign-off (`SIGNOFF FAIL spr_top`, whose one failed item was the pending DRC row that the clean DRC left with nothing to hold; the row is removed, and sign-off has not been run again with the new list). Its global
route stage puts a buffer beside the far-driven macro inputs, repairs
antennas with jumpers and diodes that join their gates' fences, and takes
any net that it routes across a macro round it
(`flow/spr_top/macro_crossings.tcl`): top-28's route into `u_table_a1`,
with its DRC and LVS faults, came from such a net. Antennas (316 nets in
sign-off's check), setup (-0.938 ns), hold (-0.088 ns), the route (met4
shorts of two nets at `u_pair1`'s edge, which LVS sees as one short),
clock slew, the 0.75 ns slew limit and the floorplan check (four memories
not fixed) are missed, each listed with its figures in `signoff/pending`.
Every check of function (bench, coverage, mutants, gate-level runs,
equivalence, RTL) passes.

## Targets and results

Figures come from the runs recorded in `runs/runs.rst`. The partition's
come from pair-13 (`signoff run signoff/spr_pair.toml` at commit
`43419d3`, and its own checks run by `scripts/signoff_all.sh`'s steps on the
same databases), which pair-15 repeats. The top's come from top-29 (`make
spr_top-gds TOP_PAIR_VIEWS=build/spr_pair/views_cts` at commit `4a5541e`;
sign-off and the own checks run one by one with `scripts/signoff_all.sh`'s
commands at commit `c8a9551`, not as one `make signoff`) where the row
names top-29, and from earlier runs where it names them. top-29's routed
ECO kept the detailed route: its hold repair raised the antenna nets
(`runs/runs.rst`, top-29). The own checks are those that `make signoff`
runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at ss 1.60 V 100 C with OCV | 12.5 ns, 0.4 ns uncertainty | +0.287 ns (sign-off) | pair-13 |
| Partition hold, all corners | 0 ns, 50 ps uncertainty | +0.014 ns | pair-13 |
| Partition clock | insertion 6.0 ns, skew 0.7 ns, slew 150 ps | clock slew 110.04 ps at tt, port skew 0.114 ns at ss (sign-off); the own clock-arrival check passes | pair-13 |
| Partition slew | 0.75 ns | none over (worst 0.721 ns at ss) | pair-13 |
| Partition DRC, LVS, antennas, crossings, equivalence, RTL, gate-level bench | clean | clean | pair-13 |
| Partition static IR drop | 1% | 0.0068% | pair-13 |
| Partition power | | 20.35 mW over the workload | pair-13 |
| Partition outline | 3:2 tall, 50% utilization, met1 to met4; die 425,000 to 490,000 um2 | 557.52 x 837.76 um (1.50), 467,068 um2, 50.8% final, met1 to met4 | pair-13 |
| Partition hold buffers | under 8% of cell area | 1.83% | pair-13 |
| Partition scan shift | every chain | 6 of 6 chains pass | pair-13 |
| Four-state reset check | no unknown control output | passes | top-29 |
| Coverage | 90% of lines and branches | passes in sign-off (top); 99.7% lines, 99.0% branches in top-27, 99.3% and 98.6% (partition) | top-29, top-27, pair-13 |
| Throughput | 2 cycles per crossing | 2.0 | bench at `d0d4108` |
| Latency, cluster to space point | at most 17 cycles | 17 | bench at `d0d4108` |
| Raw pass-through | exactly 2 cycles | 2 | bench at `d0d4108` |
| Top global route overflow | none | 84 congestion markers on the route after the stage's repair (145 in top-28, 60 of them the net across `u_table_a1`; 93 in top-27) | top-29 |
| Top detailed route | no violation | 8 after its iterations: met4 shorts with VDD of two table-port nets at `u_pair1`'s south edge, whose global routes reach into the partition; no net routed into a memory (top-28: 57, one net through `u_table_a1`) | top-29 |
| Top sign-off setup, hold | 0 ns | setup -0.938 ns at ss in func (the port stage's slot registers into list 2; 384 of 11,249 endpoints, TNS -88.14 ns); hold -0.088 ns at ss, -0.066 ns at tt, -0.020 ns at ff (`u_pair0`'s points into the merger) | top-29 |
| Top clock | port skew 0.5 ns, slew 150 ps | port skew passes in both modes; clock slew 368.72 ps at tt, 206 of 4,782 pins over | top-29 |
| Top slew and capacitance | 0.75 ns, Liberty limits | 2,540 pins over the slew limit at ss (worst merger nets, 1.304 ns; 22 at tt), none over capacitance; every port buffered | top-29 |
| Memory address and mask pin slew | 0.04 ns (the kit's memory view) | sign-off's electrical check judges the same limit and names none of the 176 pins; `make memory-pin-slew` was not run on top-29 (top-28: worst 0.0377 ns slow, 0.0200 ns fast) | top-29, top-28 |
| Top DRC, LVS, antennas | clean | DRC: clean (the kit deck; top-28: 125 met2 and 2 met3 faults along the net routed into `u_table_a1`); LVS: 1 short (the router check's met4 shorts at `u_pair1`'s edge), no fault at a macro; 316 antenna nets in sign-off's check (286 in top-28) | top-29 |
| Top layout antennas, read flat with the macros' metal | none over | 722 metal shapes over their limit (657 with no diffusion joined, 511 of them on met3; `make gds-antenna`; 639 in top-28); the partition's GDS and the kit memory's: none | top-29, pair-15 |
| Top crossings, equivalence with synthesis, grid, placement, macros, constraints, gate-level bench | clean | clean (gate-level bench on the synthesised and final netlists, 22 runs) | top-29 |
| Top netlist against RTL | equal | equal: 4,927 of 5,006 registers proved, all outputs and macro inputs proved, no difference in 64 random runs | top-27 |
| Top levels | partitions signed off | passes (pair-15's `SIGNOFF PASS spr_pair`) | top-29 |
| Top power, IR drop | 2% drop | 207.9 mW over the workload; static drop 1.23%, passes in sign-off | top-29 |
| Flat timing, whole hierarchy | 0 ns setup and hold | setup -0.494 ns (func, slow, TNS -12.42 ns), hold -0.131 ns (fast, func and shift) | top-29 |
| Clock arrival through the partitions | insertion 6.0 ns, skew 0.7 ns (main clock) | insertion 6.47 ns and skew 1.10 ns at the slow corner, 2.60 and 0.48 ns fast; the ring clock's registers, reported without a limit (plan, Clocks), see 3.17 to 5.63 ns slow and 1.29 to 2.27 ns fast | top-29 |
| Memory clocks | 0 to 0.5 ns after their window registers | 8 of 16 at each corner; the others early, `u_table_b3`'s `clk1` the earliest (0.23 to 0.32 ns slow, 0.09 to 0.13 ns fast) | top-29 |
| Top hold buffers | under 8% of cell area | 1.47% with the four partitions | top-29 |
| Top scan shift | every chain | 32 of 32 chains pass, the partitions' 24 included | top-29 |
| Top outline | about 2:1, met5, partition channels at most 40 um; die at most 10.12 mm2 | 4140 x 2430 um (1.70, 10.06 mm2), met5, 40 um; the floorplan check fails on one item: `u_table_a0`, `a3`, `b0` and `b3` are PLACED, not fixed, from the global route stage on | top-29 |
| Cells | about 86,000 (18,000 per partition, 42,000 top at RTL freeze) | 16,562 per partition; top 46,566 at synthesis (43,892 without buffers and ties) | pair-13, top-27 |
| Mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors proved unable to change a port (`make formal`, at `d0d4108`) | top-27 |
| Mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | pair-13 |

Two top mutants survive sign-off's mutant check, and both are proved unable
to change a port: an inverted bit of a router list's first-half stereo count,
which is also inverted in the register's hold path and so corrected before
the overflow counter reads it (proved on the router list driven by the port
stage, as in the top), and the lost reset of a partition's group flag, which
its reset-held input overwrites at the first clock edge of any reset (proved
on `spr_pair`, with resets acting at clock edges, as the reset synchronizer
ensures while `test_mode` is low). `make formal` runs both proofs with
SymbiYosys by k-induction (about 6 minutes at commit `d0d4108`), and
`make formal-fail-test` runs the same flow on two mutants that do change a
port and passes only when both end in a counterexample at a port; it leaves
out the lemmas that pair each register with its twin. The memory model
(`tb/sram_model.sv`) reports every clock edge's chip selects and write
enable to the bench, which checks them against the lanes that its own
stimulus makes valid, so a chip select left active for an empty lane fails
every test. The rule's other half, selects held inactive while `scan_en` or
`test_mode` is high, is not exercised, since the bench holds both low.

The pairing test sends 600 crossings with six points in each of two pairs,
kept by the case generator while each shows a comparison between two
partitions that the earlier ones did not (2,875 of 3,672, counted by the
bit that decides each and by its direction); it shows 377 of the 384 merger
comparison goals (one point's comparisons misjudging one score bit).

The test `cut_short` cuts first halves short with `clu_first`: one and two
in a row after six unpaired axial clusters, and twenty between random
crossings, and reads the counters after each part. It fails on the RTL
before commit `d0d4108` (the unpaired counter of pair 0 read 12 for 6, that
of pair 1 18 for 6) and passes from it on.

The top is laid out along its data flow (`doc/plan.rst`, Floorplan): each
router list is fenced in the north channel in front of its own partition,
the merger in the south channel, the clock is a designed trunk of
`clkbuf_16` spines with a tap for each region and partition, and each
memory address and mask pin has a driver chain of its own beside it. The
global route stage gives each far-driven macro input a `buf_8` beside it,
as a member of the list fence where one lies along the partition's edge,
and moves the antenna repair's far diodes into their gates' fences
(`doc/plan.rst`, Partition pins). The
project's own checks (`scripts/flat_timing.sh`, `clock_arrival.sh`,
`hold_buffers.sh`, `scan_shift.sh`, `four_state.sh`, `check_floorplan.py`,
`gds_antenna.sh` and `signoff_level.sh`, which reads `signoff`'s verdict
line) run in `make signoff` and each has a bad-input test; they stand for
the targets that `signoff` does not measure. Sign-off's antenna check reads
the macros' abstracts, which give each input a gate of 0.06 um2 and no
wire, so the layout antenna check reads the GDS with the macros' own metal. `make memory-pin-slew` is a report, not a
check: sign-off's electrical check judges those pins.

## What you need

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with
  `read_slang`) and OpenSTA.
- Verilator 5 and Icarus Verilog 13.
- KLayout, and a Python whose `klayout` module loads (`$PYTHON_EXE`), for
  the layout antenna check and its tests.
- Python 3.11 with its standard library.
- The sky130A kit in `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`).

## Building

| Command | What it does |
|---|---|
| `make test` | The CI checks: lock, design, bench, coverage and mutants, the four-state reset check, the compaction proof and its failure test, the partition flow through placement with its floorplan check, the layout antenna check's bad-input tests, and the early sign-off checks of both levels |
| `make signoff` | Both levels to GDS, `signoff` on each, and the own checks: flat timing, clock arrival, hold buffers, outline and channels, four-state reset, scan shift; fails if any misses, and counts a level as passed only on `SIGNOFF PASS` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make worst-paths` | Writes the worst-path excerpts and pictures of both levels from their last sign-off runs |
| `make worst-paths-top` | Writes the top's alone from another sign-off folder (`TOP_SIGNOFF_DIR`), named with its run (`TOP_SIGNOFF_RUN`) |
| `make memory-pin-slew` | Reports the worst slew on every memory's `addr0`, `addr1` and `wmask0` pins at both corners, from the routed top read flat with its partitions, against the limit in the sign-off copy of the memory view (`build/checks/memory_pin_slew/table.txt`) |
| `make gds-antenna` | Reads both levels' GDS flat, with every macro's metal, gates and diffusion, and fails on any met1 to met5 piece whose side area over the gates it reaches is above the technology LEF's limit; a driver or diode counts only from the metal that joins it (`scripts/gds_antenna.drc`; li1, vias and cumulative ratios are not checked). `make gds-antenna-test` runs it on ten small layouts, each of known outcome |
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
in `DIR` instead of the partition's own. The partition's chain includes a routed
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
