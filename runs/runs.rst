Runs
====

Each row is one run of the flow that decided something. Slack is at
ss_100C_1v60 with 5% derates and 0.4 ns setup uncertainty, in functional mode
(``scan_en`` and ``test_mode`` held low by case analysis). Before a level has
a clock tree (pair-1 to pair-5, top-1 to top-6) the clocks are ideal; after
it they are propagated, and each figure names the stage and tool it comes
from ("sign-off" is the whole ``signoff run`` on the final layout, the rest
are OpenROAD's own reports). Hold is the worst of both corners. ``n/r``
means the stage was not reached. The DRC column counts the detailed
router's violations, or the kit deck's in a sign-off run. Cell area is the
standard-cell area as placed, with its utilization where the level sizes
its own core. The record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - pair-1
     - ``spr_pair``, ``9b3f9e0``
     - global route
     - +0.17 placed, -0.15 global route
     - 0 placed
     - -0.47
     - 0
     - n/r
     - 230,462 (50.1%)
   * - pair-2
     - ``spr_pair``, ``9b3f9e0``
     - global route
     - -0.17 placed, -0.93 global route
     - -2.30 placed, -118.2 global route
     - -0.46
     - 0
     - n/r
     - 215,673 (52%)
   * - pair-3
     - ``spr_pair``, tree before ``18976aa``
     - global route
     - -0.15 placed, -1.04 global route
     - -1.02 placed, -61.9 global route
     - -0.43
     - 0
     - n/r
     - 213,201 (52%)
   * - pair-4
     - ``spr_pair``, ``18976aa``
     - global route
     - -0.22 placed, -0.68 global route
     - -1.19 placed, -20.4 global route
     - -0.44
     - 0
     - n/r
     - 210,198 (51%)
   * - pair-5
     - ``spr_pair``, ``fc75614``
     - global route
     - -0.11 placed, -0.60 global route
     - -0.61 placed, -58.9 global route
     - -0.44
     - 0
     - n/r
     - 208,042 (51%)
   * - top-1
     - ``spr_top``, ``9b3f9e0``
     - placement
     - -2.17 placed
     - -152.6 placed
     - +0.07
     - stopped
     - n/r
     - about 478,000
   * - top-2
     - ``spr_top``, ``9b3f9e0``
     - global route (3 passes)
     - +1.14 placed
     - 0 placed
     - +0.07
     - 284,823
     - n/r
     - about 498,000
   * - top-3
     - ``spr_top``, ``e15d640``
     - global route
     - +1.29 placed
     - 0 placed
     - +0.07
     - 148,816
     - n/r
     - about 489,000
   * - top-4
     - ``spr_top``, ``c7e8814``
     - global route
     - +1.18 placed
     - 0 placed
     - +0.10
     - 119,248
     - n/r
     - about 529,000
   * - top-5
     - ``spr_top``, trial on ``7892a89``
     - placement, stopped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - pair-6
     - ``spr_pair``, ``ce2be57``
     - GDS, sign-off
     - -0.022 sign-off (2 endpoints)
     - -0.039 sign-off
     - +0.048 flat
     - 0
     - 990 (met3 area), 1 (met1 spacing)
     - 213,539 (54%)
   * - top-6
     - ``spr_top``, trials on ``ce2be57``
     - global route
     - +0.54 placed
     - 0 placed
     - +0.10
     - 83,260
     - n/r
     - about 362,000
   * - pair-7
     - ``spr_pair``, ``bec8865``
     - GDS, sign-off
     - -0.103 sign-off (1 endpoint)
     - -0.103 sign-off
     - +0.046 sign-off
     - 0
     - 0
     - 223,521 (56.9%)
   * - top-7
     - ``spr_top``, ``bec8865``
     - global route, repair running
     - -0.06 after the tree, -3.31 global route
     - -0.06 after the tree
     - +0.06 after the tree, -0.89 global route
     - 75,962
     - n/r
     - about 400,000
   * - pair-8
     - ``spr_pair``, ``ec21568``
     - GDS, sign-off
     - +0.191 sign-off
     - 0 sign-off
     - +0.051 sign-off
     - 0
     - 0
     - 218,974 (55.8%)
   * - top-8
     - ``spr_top``, ``ec21568``, ``d240450``
     - GDS, sign-off
     - -0.01 after the tree, -4.47 global route
     - -0.01 after the tree, -847.7 global route
     - +0.07 after the tree, -1.23 global route
     - 44,499
     - 384,227 router, 25,917 sign-off deck
     - about 638,000
   * - pair-9
     - ``spr_pair``, ``a7886a0``
     - GDS, sign-off
     - +0.055 sign-off
     - 0 sign-off
     - +0.056 sign-off
     - 0
     - 0
     - 219,063 (sign-off)
   * - top-9
     - ``spr_top``, ``4386562``
     - GDS, sign-off
     - -0.10 after the tree, -1.42 global route, -2.290 sign-off
     - -0.12 after the tree, -62.4 global route
     - +0.06 after the tree, -0.81 global route, -1.417 sign-off
     - 14,745
     - 8,068 router, 3,926 sign-off deck
     - 593,940 (sign-off)

pair-1: first synthesis with the area script
--------------------------------------------

The partition was synthesized with the mapping that the tool notes give for
fast sky130hd logic at size (``ABC_AREA = 1``, an empty adder map and
``SYNTH_ARGS = -noabc``), with ``NEAREST`` = 4. It gave 30,564 cells (29,245
without buffers and ties), 3,002 flops and 188,005 um2. The same mapping gave
26,469 cells at ``NEAREST`` = 3 and 39,363 at ``NEAREST`` = 6, so every size
was far above the estimate of 18,000 cells. The die, sized for 50%
utilization as placed, came out 561.66 x 843.20 um.

Placed, the functional worst slack was +0.17 ns (a flop to ``scan_out[4]``),
register to register +2.72 ns. The flow's own view, with ``scan_en`` free,
read -0.25 ns on ``scan_en`` to the scan-enable pins, a path that sign-off
holds constant in both modes. Global route had no overflow (met2 at 65%).

pair-2: the flow's own mapping, ``NEAREST`` = 4
-----------------------------------------------

The flow's default delay script and adder map gave 18,335 cells (17,250
without buffers and ties), 2,978 flops and 169,578 um2 at ``NEAREST`` = 4, and
22,345 cells at ``NEAREST`` = 6. ``NEAREST`` = 4 comes nearest the estimate
of 18,000 cells, so it stays, with this mapping. The die came out
536.36 x 805.12 um.

Placed, the functional worst slack was -0.17 ns. At global route it fell to
-0.93 ns, all in stage 7 of the nearest search::

  g_lane[2].u_nearest/candidate_offset[27]$_DFF_P_/D   11.42   12.35   -0.93 (VIOLATED)
  g_lane[0].u_nearest/candidate_offset[21]$_DFF_P_/D   11.55   12.44   -0.89 (VIOLATED)
  g_lane[1].u_nearest/candidate_valid[3]$_DFF_PN0_/D   11.41   12.29   -0.88 (VIOLATED)

Stage 7 compared the distances in pairs, counted each candidate's rank and
selected by rank, about 11.4 ns of logic before wires in this mapping. The
fix went into the RTL (commit ``18976aa``): stage 6 now registers the 28
pairwise closer bits, so stage 7 only counts and selects.

The hold figure of every partition run is reset removal from ``ring_rst_n``
into the ring segment, from the 0.1 ns minimum input delay, and no hold
repair runs before the clock tree.

pair-3: the reworked nearest search and balanced pin sides
----------------------------------------------------------

This run took the nearest-search rework from the working tree before it was
committed, and its synthesis differs from the committed RTL (16,982 cells
against 16,813), so pair-4 replaces its figures. It showed the effect of the
rework: stage 7 no longer appears among the failing paths, and the worst
path moved to the output sort. The pins are now split between the north
and south edges (see top-3).

pair-4: the committed rework
----------------------------

At commit ``18976aa`` the partition is 16,813 cells (15,893 without buffers
and ties), 2,798 flops and 166,463 um2, and the die stays
530.38 x 796.96 um. Placed, the worst functional path is the output sort at
-0.22 ns, within the -0.6 ns that a trial placement allows. At global route
the sort reaches -0.68 ns::

  u_sort/point[79]$_DFF_PN0_/D    11.40   12.08   -0.68 (VIOLATED)
  u_sort/point[82]$_DFF_PN0_/D    11.40   12.04   -0.64 (VIOLATED)

The output registers sit near both pin edges, so the sort's last step drives
long wires. The sort is the next RTL target, together with repair after the
tree. Global route has no overflow (met2 at 73%, met4 at 59%).

pair-5: reset flops off the gated clocks
----------------------------------------

Commit ``5be36ed`` moved the reset flops of every gated bank to the
free-running clock (see the record of the gate-level failure below), and
``fc75614`` split the sort's output register into a reset valid bank and a
gated field bank. The partition is 16,562 cells (15,676 without buffers and
ties), 2,798 flops and 164,712 um2, on a 527.62 x 791.52 um die. Placed, the
worst functional path is -0.11 ns (TNS -0.61 ns), and at global route
-0.60 ns (TNS -58.9 ns), still in the output sort::

  u_sort/g_point[5].field_q[1]$_DFF_P_/D    11.61   12.21   -0.60 (VIOLATED)

Global route has no overflow.

top-1: the flow's own mapping at the top
----------------------------------------

The top synthesized to 32,253 cells (28,601 without buffers and ties),
against an estimate of 14,000. Placed on the first floorplan (3400 x 1940
um, 120 um channels), the worst functional path was the merger's rank
count, a ripple of ten full adders::

  u_merger/kept_valid[19]$_DFF_PN0_/Q  ...  _53294_/SUM (fa_1) 1.38 ... _53491_/COUT (fa_1) 1.08
  u_merger/placed_valid[0]$_DFF_PN0_/D   11.90   14.07   -2.17 (VIOLATED)

Its global route was stopped after 16 of 30 overflow passes.

top-2: the area script at the top
---------------------------------

With ``ABC_AREA = 1``, an empty adder map and ``SYNTH_ARGS = -noabc`` the
top has 41,193 cells (38,201 without buffers and ties), within 1.5 times the
28,000 cells that the specification's limits plan, and the worst functional
path is +1.14 ns, a router list register. This mapping is kept for the top.

Three passes of global route on the same floorplan left 284,823 units of
overflow, met1 137,557 and met2 77,927. The overflow lay along both
120 um channels and over the memory rows beside them. The cut report gave
1,125 to 1,178 nets across a vertical cut through each partition against
900 derated tracks between the memory rows. All of a partition's inputs were
on its north edge and all of its points on the south edge, so each channel
carried one whole direction, and the pins of each partition were spread
over its whole edge, so its own nets crossed its middle too.

top-3: balanced pin sides and 140 um channels
---------------------------------------------

Two fixes went into the next run. Each partition now has its inputs on the
west part and its points on the east part of both its north and south
edges, so each channel carries half of each bus and a partition's own nets
do not cross its middle. The memory-to-partition channels grew from 120 to
140 um, so the die is 3400 x 1980 um (1.72:1). The top's placed functional
worst slack is +1.29 ns. The global route finished in six overflow passes::

  cut          x_um   met1   met3   met5  tracks   band  derated  demand  used1  used3  used5   used
  u_pair0     874.4    797    514    437    1748   1289     1031     813    645    279     62    986
  u_pair1    1444.8    797    514    437    1748   1289     1031     776    658    297     35    990
  u_pair2    2015.2    797    514    437    1748   1289     1031    1018    898    401     37   1336
  u_pair3    2585.6    797    514    437    1748   1289     1031     895    781    360     38   1179

  met1   678063   381139   56.21%   12 /  1 / 58915
  met2   561255   376118   67.01%    2 / 10 / 53558
  met5    56802    23946   42.16%    3 /  0 /  2454
  Total 1975852  1100082   55.68%   26 / 18 / 148816

The demand across each cut fell to 776 to 1,018 nets, within the 1,031
derated tracks, and the overflow halved. It is still not clean. The
congestion map of this run (since replaced by that of top-6) showed both channels red over
their whole length and the router's area west of ``u_pair0``. The routes
take met1 for most of the channel traffic (``used1``), where the top's
placed cells also need it, and hardly use met5 over the partitions
(``used5`` 35 to 62 of 437 tracks). The top's cells sit in the channels
themselves, along their buses. These are the causes to work on next: keep
the top's logic out of the middle of the channels, give met5 over the
partitions to the long buses, and reduce the window and address wires that
cross the cut from memories placed up to 330 um away from their partition.

top-4: scan at the top and met5 over the macros
-----------------------------------------------

The top now swaps its 4,673 flops for scan flops before placement and
stitches chains 24 to 30 (629 to 630 flops each) and chain 31 (265 flops on
``ring_clk``) by location after global placement, with each partition's six
chains carried to their top ports. The floorplan check passes at the top,
chains included. The RTL of commit ``fc75614`` synthesizes to 41,500 cells
(38,504 without buffers and ties), and the placed functional worst slack is
+1.18 ns.

The global router had treated every macro as blocked on all layers, met5
included, although neither abstract obstructs met5: it counted 80,849 met5
units with the macros in place against 199,975 without them. The route
stage now presents the macros as covers with obstructions on met1 to met4,
and restores them afterwards. Overflow fell to 119,248, and the long buses
now use met5 over the partitions (``used5`` 142 to 251 at the cuts)::

  met4   256028   143179   55.92%   1 /  6 / 39283
  met5   141408    82168   58.11%   4 /  1 / 13193
  Total 2057933  1150134   55.89%  22 / 20 / 119248

  cut          x_um   met1   met3   met5  tracks   band  derated  demand  used1  used3  used5   used
  u_pair0     878.6    782    508    435    1725   1279     1023     886    576    319    195   1090
  u_pair3    2581.4    782    508    435    1725   1279     1023    1068    693    386    251   1330

Only 36 nets have pins both north and south of the partition row within its
span, so the overflow does not come from routes across the row. Binned by
place (the first 20,000 entries of the congestion report), horizontal
overflow gathers in the south channel east of ``u_pair1``
(x 1600 to 2800 um), where the south halves of the point buses converge on
the merger, and in the router's area and the west end of the north channel
(x 200 to 1000 um, y 1000 to 1400 um). Vertical overflow gathers in the same
two places. The router lists and the merger are each placed as one dense
block at an end of the row, so every bus fans out or in there. The next
run should give each partition's router list and merger input stage a
region beside that partition, so that the buses spread along the channels
instead of meeting at the ends.

top-5: the merger's registers held in the east column (stopped)
---------------------------------------------------------------

To keep the point buses of both channels from converging in the south
channel, a trial run (a script change that was not committed) put the
merger's 1,349 registers into an inclusive region in the east column
between the memory rows (x 2870 to 3385 um, y 560 to 1400 um). Global
placement did not converge: the overflow swung between 0.39 and 0.65 for
thousands of iterations, and the wire length rose from about 4.6e6 to 1e8
database units::

  4550 |   0.4570 |  1.059507e+08 |   +2.66% |  9.75e-07 |
  1840 |   0.3905 |  1.123940e+08 |   -4.82% |  2.56e-07 |

The run was stopped. Only the merger's registers keep their module's name
in the flat netlist, so the region held them while their logic stayed free,
and the placer pulled against the region at every iteration. A region for
the merger needs the whole merger in it, which means synthesizing the top
with its hierarchy kept, or a region that takes the logic by connectivity.

Gate-level simulation from a random start
-----------------------------------------

The sign-off command's gate-level run of the workload on the partition's
synthesized netlist failed from one of its three random starts, and the RTL
failed the same way with that seed::

  BENCH FAIL at 450.0 ns, cycle 35: unexpected points - 1796:48 - - - - - - - - - -

The merger's ``placed_valid`` and the partition's output register kept their
random start values through the reset. Their banks were on gated clocks
whose enables are held low in reset, and with the synchronized reset
already low at the start the simulation never gave them an edge at which to
reset. Silicon resets them by level, so this was a fault of the model that
the check must not accept. Commit ``5be36ed`` keeps every reset flop on the
free-running clock with the bank's load as an enable. All seven runs then
pass on the RTL from three random starts.

pair-6: first routed partition and its sign-off run
---------------------------------------------------

The partition went through its own clock trees, hold repair, global route
with repair and antenna diodes, detailed route, fill and streaming for the
first time. The flow's own final timing, with OpenROAD's extraction, read
+0.11 ns setup and +0.05 ns hold; 347 hold buffers went in after the tree,
most of them on ``ring_rst_n`` removal paths. The detailed route ended with
no violation and no antenna violation after one round of diodes.

The whole sign-off run (``signoff run signoff/spr_pair.toml``, about five
minutes) then failed on its own items:

- drc and routing: 990 met3 minimum-area errors and one met1 spacing error.
  The final stage extracted parasitics before it wrote the database and the
  DEF, and extraction drops the router's patches.
- slack: -0.022 ns at ss_100C_1v60 on two endpoints, ``window[39]`` into a
  score register.
- clocks: clock-pin slew of 364 ps at the typical corner on 25 registers,
  and two port registers 0.49 ns before the mean arrival. Both came from
  registers that the tree builder had left on upper tree levels.
- electrical: 445 pins over the 0.75 ns slew limit at the slow corner, next
  to antenna diodes that were placed after the last slew repair, and 126
  ports that meet logic without a buffer.
- crossings: the two ring crossings had no entry.

Flat timing of the partition alone passed (setup +0.146 ns, hold +0.048 ns
at the fast corner), hold buffers took 1.89% of cell area, and the
clock-arrival check measured 0.711 ns of skew at the slow corner, over the
0.7 ns target, from the same stray registers (``u_sort/point_valid_q[3]`` at
1.99 ns against 2.70 ns in the resolver).

pair-7 buffers every port with ``buf_4``, moves stray registers onto the
nearest leaf of their root (13 registers), repairs slew again after the
diodes with a 40% margin, repairs setup with a 0.1 ns margin, writes the
database before extraction, and lists the two ring crossings as scheme
``other``, since their qualifying synchronizers sit at the top.

top-6: routability, regions and density trials
----------------------------------------------

Each trial changed one thing against the global route of top-4, with the
memory channels widened from 140 to 180 um and the die from 3400 x 1970 to
3500 x 2050 um:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Routability-driven placement
     - Stopped. The placer's own congestion estimate counted 56% of its
       tiles as overflowed, since it sees the partitions' area as blocked
       where the global router uses met5, and its inflation tripled the wire
       length to 4.6e7.
   * - Placement at density 0.40, 180 um channels
     - Overflow 87,728 after 30 rounds (119,248 in top-4). The cut through
       each partition now has 788 to 908 nets against 1,283 derated tracks.
   * - Regions for each partition's router list and table port (in front of
       it) and the merger (east end), cells taken by fan-in cone
     - The placer diverged (GPL-0307) with two boxes a region, and again
       with one box. With one box and a smaller ``max_phi_coef``, or with
       one box and no timing-driven mode, it stalled at 0.2 overflow with
       three times the wire length, and both runs were stopped.
   * - Placement at density 0.28
     - Overflow 83,260 after five rounds, +0.54 ns placed. Its congestion
       map is ``runs/spr_top_congestion.png``.

The overflow stays where the router's logic sits at the west end and along
both channels, on every layer and most on met4 (30,269). The cut through
the partitions is no longer the limit, so the next step is structural: the
router lists can only spread out once the top is synthesized with their
hierarchy kept (45,816 logic cells that way, over the 42,000 that the
specification's size limit allows, against 38,504 flat), or once their
crossbar moves into the partitions. The top-6 regions script was not kept.

pair-7: ports buffered, stray sinks moved
-----------------------------------------

With the fixes of pair-6 the whole sign-off run of the partition fails
only three items, and every layout check passes: DRC 0, LVS, antennas,
routing (no router violation), IR drop 0.0074% (0.134 mV, limit 1%),
crossings, equivalence of the final netlist with the synthesized one and
with the RTL, and the gate-level bench. The clock tree now has 2.58 ns of
insertion and 0.347 ns of skew at the slow corner, 148 ps of clock slew at
the typical corner (limit 150) and 0.188 ns of port skew. Power is 19.9 mW
over the workload. The sign-off figures::

  setup_slack_func_ss_100C_1v60_ns=-0.103  hold_slack_func_ff_n40C_1v95_ns=0.0461
  clock_latency_ns=2.5809  clock_skew_ns=0.3474  clock_slew_ps=148.309
  utilisation_pct=56.88  drc_violations=0  ir_drop_pct=0.0074

The three items left:

- slack: -0.103 ns on one endpoint, ``u_resolver/unpaired[1]`` to
  ``u_status/count[14]``, a sixteen-bit status counter whose adder ripples
  through eleven half adders, launched 0.48 ns late by the resolver's gated
  bank. Flat timing of the partition reads -0.022 ns on it.
- electrical: 19 pins over the 0.75 ns slew limit (worst 0.85 ns). The
  detailed route's two antenna rounds added 90 diodes after the last slew
  repair.
- record: no row in ``runs/signoff.csv`` until a run passes.

The own checks on the same layout: clock arrival passes (2.33 to 2.65 ns at
the slow corner), hold buffers are 0.76% of cell area (159 cells, against
403 in pair-6, since the port buffers delay the reset inputs), the
scan shift simulation passes on all six chains, and the outline check fails
on utilization, 56.9% against 47 to 53%.

An ECO stage on the routed database (repair_design and repair_timing, then
an incremental route) was tried on pair-7 and did not finish: the
incremental global route left diagonal segments on the reopened nets that
the detailed router refused (DRT-1010, 30 nets), and a whole global route
on top of the detailed wires failed with congestion (GRT-0116). It was not
kept. pair-8 instead repairs setup with a 0.25 ns margin at global route,
keeps a 50% slew margin after the diodes, and gives the global route's
antenna repair a 50% ratio margin so that fewer diodes come late.

top-7: first top clock tree
---------------------------

The top was placed at density 0.28 with the views of the routed partition
of pair-6, and its trees were built with the memories' clock pins taken
off and hung on ungated register leaves afterwards; 168 registers moved
from upper tree levels onto leaves. After the tree, setup is -0.06 ns and
hold +0.06 ns on placement parasitics, with 2,466 hold buffers. The mean
register arrival is 6.65 ns at the slow corner (2.54 ns fast), over the
6.0 ns insertion target before any partition register is counted; the
partition pins arrive at 4.77 to 5.29 ns, so with the partition's own
2.0 ns their registers sit at 6.8 to 7.3 ns, and the memory clocks arrive at
7.4 to 8.0 ns. The tree crosses 3.5 mm from the west clock pin, and the
register tree is eight levels deep.

The global route after the tree overflows by 75,962 (met4 most), and on its
parasitics setup reads -3.31 ns and hold -0.89 ns before repair. Its repair
and the detailed route were still running when this record was written, so
the top has no routed layout, GDS or whole sign-off run.

pair-8: setup margin, antenna margin
------------------------------------

pair-8 repairs setup with a 0.25 ns margin at global route and gives the
global route's antenna repair a 50% ratio margin. The 50% slew margin
planned for the repair after the diodes was dropped: on global-route
parasitics that repair had not ended after 40 minutes, because each new
buffer sent the global router through its whole graph again (seen in a
debugger: ``updateDirtyRoutes`` under ``repair_design``), and on placement
parasitics it crashed with a segmentation fault. The repair after the
diodes keeps the common 20% margin, as in pair-7. At the end of global
route OpenROAD read -0.02 ns setup and +0.08 ns hold at 56% utilization.

The whole sign-off run passes setup (+0.191 ns at ss_100C_1v60, worst
path ``u_resolver/point_score[40]`` to ``scan_out[2]``), hold (+0.051 ns at
ff_n40C_1v95), DRC, LVS, antennas, routing, IR drop (0.0065%), crossings,
equivalence, the gate-level bench, coverage and mutants. Two items stay
open:

- electrical: 94 pins over the 0.75 ns slew limit (worst 1.055 ns, on
  ``output5574/A`` and the diode ``ANTENNA_1311``). The detailed route's
  antenna round added 78 diodes after the last slew repair; the 50% ratio
  margin of the global route's antenna repair did not keep them away, and
  the count rose from 19 in pair-7.
- clocks: clock slew 151.95 ps at tt_025C_1v80 against 150 ps, 25 of 2,798
  clock pins over (pair-7: 148 ps).

A second whole run with ``--record`` wrote the partition's figures to
``runs/signoff.csv``, and a third one, with that row, ends SIGNOFF OPEN:
26 checks pass, clocks and electrical stay open.

The clock tree has 2.55 ns of insertion and 0.299 ns of skew at the slow
corner, and power is 19.65 mW over the workload. The own checks on the same
layout: clock arrival passes, hold buffers are 0.77% of cell area, the scan
shift simulation passes on all six chains, and the outline check fails on
utilization, 55.8% against 47 to 53%. The worst paths are in
``runs/spr_pair_worst_paths.txt``.

top-8: 300 um channels and an own balancing of the top tree
-----------------------------------------------------------

Placement judges (``make spr_top-judge``: the first global route of a
placement, five rounds, no repair) on the synthesized netlist of top-7,
with the views of pair-7, each changing one thing against the 180 um
channels of top-7:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Reading
   * - t1: memory channels 300 um, die 3500 x 2300 um
     - 41,553 (met4 18,117)
     - The cut beside ``u_pair0`` now has 2,037 derated tracks for 1,501
       nets. The overflow sits where the router's outputs enter the north
       channel at the west end.
   * - t2: t1 with met4 straps at 55.2 um instead of 27.6 um
     - 38,254 (met4 15,642)
     - The straps took about a seventh of met4, the layer with the most
       overflow. Kept.
   * - t3: t1 with the macros 300 um further east (die 3800 um wide)
     - 48,103
     - More room for the router spread it further.
   * - t4: memory channels 400 um
     - 63,113
     - The placer spread the router's logic into the wider channels.
   * - t5: t2 with soft placement blockages over both channels along the
       partition row
     - 394,838
     - The logic packed into the two end columns; met2 at 98%.

In the judges' placements the router lists' registers lie all over the
west end and the north channel (``g_list[0]`` from x = 0 to 1,500 um), the
table engine and the ring head sit in the middle of the north channel, and
no trial moved the overflow away from the north channel's west mouth. The
router lists are one flat crossbar of about 28,000 cells; with only the four router lists
kept as modules, synthesis gives 47,708 cells with buffers (41,512 flat),
which leaves the lists placeable as groups but sits at the specification's
size limit.

Clock tree trials on top-7's placement (mean register arrival at the slow
corner, with ``flow/spr_top/cts.tcl``'s arrival report):

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean arrival
     - Reading
   * - c1: a ``clkbuf_16`` at the ``clk`` pin
     - 6.86 ns
     - The port itself fell from 1.47 to 0.62 ns, but the builder padded
       every branch with delay buffers (seven on the register tree,
       2.5 ns) to the latest one: ``g_list[2]``'s gated tree, whose gate
       drove 0.33 pF with a 1.46 ns slew.
   * - c2: c1 with each clock gate moved to the middle of its registers
     - 6.95 ns
     - The merger's rank gate became the latest branch, with ``clkbuf_8``
       cells driving 0.2 to 0.3 pF at 0.5 to 0.8 ns a level.
   * - c3: c2 with ``clkbuf_8`` and ``clkbuf_16`` only
     - 6.04 ns
     - The latest unpadded branch came at 5.86 ns, but table-port
       registers behind eleven delay buffers came at 6.97 ns.
   * - c4: c3 with the surplus delay buffers removed by the flow's own
       balancing step
     - 5.70 ns
     - 18 delay buffers removed in six rounds; sinks from 5.05 to 6.38 ns.

The main run took t2's placement and c4's tree. After the tree: 14 delay
buffers removed, mean register arrival 5.90 ns at the slow corner (2.35 ns
fast), partition pins at 3.79 to 4.50 ns (so their registers at 5.80 to
6.51 ns with the partition's 2.01 ns), memory clocks at 5.95 to 6.85 ns,
setup -0.01 ns and hold +0.07 ns on placement parasitics, 1,450 hold
buffers. The memories' port-0 clock pins face the die edge, so their
nearest register leaf is 420 to 530 um away.

Global route: the router disabled the tree's non-default rules two nets at
a time, each after ten more rounds of two to three minutes, and was
stopped after 45 minutes; the flow now takes them off (88 nets) before
routing. The repairs on global-route parasitics re-routed the graph for
every buffer (seen in a debugger) and the antenna repair inserted 8,237
diodes and did not finish its incremental route in 20 minutes, so the
repairs now run on placement parasitics between whole routes, and antennas
are left to the detailed route. The first route overflows by 44,499 (met4
17,382); setup reads -4.47 ns (TNS -848 ns) and hold -1.23 ns on the
routes after repair. The worst setup paths run from the port registers
through the router lists' compaction (``u_port_in/slot_axial[37]`` to
``g_list[2].u_list/list_axial_data[3][4]``): twelve levels of logic over
wires that detour around the congestion, launched 0.8 ns late by the
register tree. The detailed route's first pass left 454,928 violations
after 17 minutes, so it stops after two iterations.

The detailed route ended with 384,227 violations after two iterations
(454,928 after the first pass), and 2,803 nets break an antenna rule.
OpenROAD's extraction read setup -5.12 ns and hold -1.74 ns. The layout is
``runs/spr_top_final.png``, the worst paths ``runs/spr_top_worst_paths.txt``.

The whole sign-off run of the top (``signoff run signoff/spr_top.toml``,
run by ``make signoff`` with the partition's pair-8 views, netlist,
parasitics and GDS) gives:

- Pass: lock, design, size, structure, equivalence with the synthesized
  netlist, crossings (the four top entries verified structurally), bench,
  coverage, mutants, grid, placement, macros, parasitics, corners, sdc,
  constrained, exceptions, goals.
- slack: setup -5.739 ns at ss_100C_1v60 (``u_port_in/slot_axial[35]`` to
  ``g_list[2].u_list/list_axial_data[3][4]``, 1,351 of 11,031 endpoints),
  hold -2.061 ns at ss_100C_1v60 and -0.598 ns at ff_n40C_1v95 (823 and
  948 endpoints), output setup -1.938 ns to ``scan_out[28]``.
- clocks: port skew 1.867 ns (limit 0.5), clock slew 1,236 ps (limit 150),
  insertion 7.63 ns and skew 3.56 ns.
- electrical: 5,952 pins over the slew limit (worst 4.31 ns), 102 over
  their capacitance limit.
- routing: the sign-off router check reads 54,966 violations; antenna: 2,803
  nets; drc: 25,917 deck violations (9,405 of them m1.2); lvs: 1,545 shorts
  and faults at the memories' and partitions' edges. The GDS matches the
  database.
- gatesim: every test fails at cycle 37, see below; power and ir have no
  figure, since the workload fails the same way.
- rtl: 316 of 4,990 registers' next states and 128 of 1,660 partition
  inputs differ from the RTL, all in the router lists, and 216 final
  registers have no partner, while the final netlist equals the synthesized
  one. This is not diagnosed yet.
- levels: the partition's run is open. A second whole run with
  ``--record`` wrote the top's figures to ``runs/signoff.csv``.

Utilization is 58.0% of the core, standard-cell area 587,381 um2 with
62,642 placed cells.

The own checks on the final layouts of both levels (``make signoff``):

- Flat timing (both netlists, each partition copy's parasitics by
  ``-path``): setup -5.116 ns and hold -1.744 ns in ``func`` at the slow
  corner, hold -0.765 ns at the fast corner; ``shift`` meets setup (+1.41
  ns slow) and misses hold by the same figures.
- Clock arrival through the partitions: insertion 9.22 ns and skew 3.21 ns
  at the slow corner (3.66 and 1.29 ns fast). By class at the slow corner:
  partition pins 4.33 to 5.72 ns, partition registers 6.42 to 8.25 ns,
  memory clocks 6.92 to 8.41 ns, top registers 6.00 to 9.22 ns,
  pass-through registers 6.73 to 6.96 ns. Two of the sixteen memory clocks
  come 0 to 0.5 ns after their window registers at the slow corner, eight
  at the fast one (-1.00 to +1.67 ns). Before routing the same tree read
  5.90 ns mean: the routed clock nets detour around the congestion (1.24 ns
  clock slew at the typical corner).
- Hold buffers: 1.51% of the standard-cell area.
- Scan shift: all 32 chains deliver their patterns on the final netlists,
  the 24 partition chains through the top included.

The sign-off gate-level bench found a fault of the layout flow: the
stitched chains drive ``scan_out`` directly, so in functional operation
``scan_out`` follows the last flop of each chain, while the interface
specification keeps it low there (``scan_out[30]`` was 1 at cycle 37 of
every test). The bench stops at that first failure. The top's placement
now puts an ``and2`` with ``scan_en`` in front of each scan output's buffer
(``flow/spr_top/place.tcl``, after run top-8). On a placement of the same
floorplan with that gate, the sign-off gate-level bench passed every test
(``signoff run --only gatesim`` on the placed netlist, 16 of 16 items), so
the top's netlist function holds apart from the scan outputs, and the scan
shift simulation passes all 32 chains through the gates on that placement.
The gated placement has not been routed yet.


top-9: a 4400 um die
--------------------

Reading top-8's placement judge (trial t2) by place: two thirds of its
global-route overflow lay over the partitions and memory ``a0``, where only
met5 runs and only east-west. About 400 nets crossed the partition row
there: the merger's registers sat on both sides of the row, and the table
ports' write data for the B memories came from registers in the north
channel. The rest lay at the west end, where the router lists' crossbar
met the channels.

Placement judges (``make spr_top-judge``), same netlist and views as top-8:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Reading
   * - f1: die 4400 x 2300 um (1.91:1), partition and memory rows on the
       die's axis, so that each end gets about 1,050 um
     - 12,981 (met4 6,717, met2 4,986)
     - Three quarters of the router's and the merger's cells now sit in the
       ends without being told to. 76% of what overflows is vertical, over
       the partitions: the merger's ``placed_data`` registers and the table
       ports still straddle the row. Kept.
   * - f2: die 3500 um with the cells labelled as in f3 (regions the placer
       did not read)
     - 33,300
     - The 20 um shift of the rows alone changes little against t2.
   * - f3: f1 with exclusive fences for the router (west end) and the
       merger (east end), each cell labelled by the registers it feeds
       (``flow/spr_top/groups.tcl``, ``TOP_FENCES=1``)
     - 69,612
     - The placer converged and setup read -0.13 ns placed (f1: -1.95),
       but the wire length rose by 58% and the overflow by five times.
       Not kept; the fences stay a trial option.

f1 put cells in regions that the placer never read: the placers take a
region only through a group (``odb::dbGroup``), which f3 has. f1 and the
main run without regions placed alike.

The main run took f1's floorplan without regions. Global route, first
pass: overflow 14,745, setup -1.44 ns and hold -0.57 ns before repair.

The antenna repair on the global routes first ran without
``-allow_congestion``, and its incremental route had not ended after 29
minutes, as in top-8; that flag lets it finish. Then jumpers took the
violating nets from 4,116 to 1,668, but five rounds of diodes added 20,619
cells and still left 321 nets, and single gates drove up to 7.7 ns (setup
-5.45 ns at the slow corner on the routes, against -0.10 ns after the
tree). The global route therefore keeps only the jumpers: 2,786 violating
nets before, 1,145 after, setup -1.42 ns and hold -0.81 ns on the routes.

A trial global route with met1's adjustment at 0.6 instead of 0.2 (to take
wires off met1, where most of the detailed route's shorts lay) overflowed
by 54,459 and was not kept.

Detailed route (6 threads): 137,435 violations after the first pass, then
86,865, 83,261, 25,349, 13,192, 10,168, 8,613 and 8,068 after the seventh
iteration, where it stops (4 to 15 minutes an iteration); a first run of
the same route, with 24 iterations allowed, went on to 7,288 and 6,871
after the eighth and ninth before it was stopped for time. 1,632 nets break an antenna rule. OpenROAD's
extraction read setup -1.77 ns and hold -1.25 ns.

The whole sign-off run (``signoff run signoff/spr_top.toml --record``,
with pair-8's views, netlist, parasitics and GDS, since pair-9 had not
reached its views) gives:

- Pass: lock, design, size, structure, equivalence with the synthesized
  netlist, bench, coverage, grid, placement, parasitics, corners,
  crossings, exceptions, constrained, macros, sdc, mutants, goals.
- gatesim, power and ir now pass on their own items (the gate-level bench
  16 of 16; 212.5 mW over the workload, 138.4 mW of it the memories; static
  drop 0.80% on VDD and 0.77% on VSS), and failed only because their
  pending rows no longer held; the rows are removed.
- slack: setup -2.290 ns at ss_100C_1v60 (``u_port_in/slot_stereo[37]`` to
  ``g_list[2].u_list/first_stereo_valid[1]``, 545 of 11,031 endpoints),
  hold -1.417 ns at ss_100C_1v60, -0.835 ns at tt_025C_1v80 and -0.497 ns
  at ff_n40C_1v95 (``g_port[3].u_table_port/b_port1_addr[2]`` into the
  merger's scan input).
- clocks: port skew 0.892 ns (limit 0.5), clock slew 1,647.7 ps at the
  typical corner (428 of 4,673 pins; the router list's gated leaves).
- electrical: 4,150 pins over the slew limit at the slow corner (worst
  2.47 ns), 14 over capacitance.
- routing: the sign-off router check reads 11,584 violations (met4 shorts
  3,471, met3 minimum area 3,061, met1 shorts 1,780) and 1,971 shorts;
  antenna: 1,632 nets; drc: 3,926 deck violations; lvs: 71 shorts, 52
  faults at the memories' edges and 5 at the partitions'. The GDS matches
  the database.
- rtl: as in top-8, 316 registers of the router lists differ from the RTL
  while equiv passes; not diagnosed.
- levels: the partition's run is open.

The own checks on the final layouts (the steps of ``make signoff``, run one
by one on stages already built):

- Flat timing: setup -1.769 ns and hold -1.251 ns in ``func`` at the slow
  corner, hold -0.678 ns at the fast corner; ``shift`` meets setup.
- Clock arrival: insertion 8.17 ns and skew 1.87 ns at the slow corner
  (3.55 and 1.08 ns fast). By class at the slow corner: partition pins
  4.71 to 5.31 ns, partition registers 6.88 to 7.65 ns, memory clocks 6.78
  to 7.94 ns, top registers 6.30 to 8.17 ns, pass-through registers 6.47
  to 6.94 ns. Eight of the sixteen memory clocks come 0 to 0.5 ns after
  their window registers at the slow corner, nine at the fast one.
- Hold buffers: 1.48% of the standard-cell area. Scan shift: 32 of 32
  chains. Floorplan check: passes (4400 x 2300 um, 1.91), after the check
  learned to follow the scan outputs' ``and2`` gates; its first run on this
  layout failed every chain at that gate.

pair-9: leaf clock buffers and a routed ECO
-------------------------------------------

Commit ``008f5ab`` gives leaf clock buffers with more than 20 sinks a
``clkbuf_16`` (pair-8's clock slew miss was a 25-sink leaf behind a clock
gate) and adds an ECO stage on the routed database (``flow/spr_pair/eco.tcl``):
extraction with the kit's maximum rules, slew and capacitance repair, only
new and resized cells moved, and the nets whose pins changed rerouted.

On pair-8's route the ECO's extraction found the 94 slew misses that
sign-off reported (without ``write_spef`` and ``read_spef`` after
``extract_parasitics`` the timer had seen no wires and counted none). The
repair then made 158 to 180 cells new or resized, but the detailed route
refused nets with DRT-1010 (a non-orthogonal wire) that the ECO had not
touched. The refused nets lose their wires and the route runs again; after
the repair 1,692 nets held short or virtual wire segments that the routed
database had not, and those lose their wires first. On pair-9's route the
router still refused one to twenty nets an attempt, its first pass read
about 1.5 million violations, and after 30 attempts (100 minutes) the stage
stopped. The ECO stage is therefore left out of the chain (``make
spr_pair-eco`` runs it alone), and the final stage reads the detailed route
again.

The partition was then finished from its detailed route (final, GDS and
views one corner a session) and went through the whole sign-off run
(``signoff run signoff/spr_pair.toml --record``): 25 checks pass; setup
+0.055 ns and hold +0.056 ns; the clock slew is 132.28 ps at the typical
corner (151.95 ps in pair-8), so the clock item passes and only its stale
pending row failed (removed); port skew 0.171 ns; DRC, LVS, antennas,
crossings, equivalence, rtl, gate-level bench, power (19.67 mW) and IR
drop (0.0062%) pass. Open: 89 pins over the slew limit at the slow corner
(worst ``g_lane[1].u_nearest/_3107_/A`` 0.957 ns). pair-9's views and GDS
came after top-9's sign-off run, which read pair-8's.

A trial with the die sized for a placement growth of 1.24 instead of 1.11
(557.52 x 837.76 um) read 47% utilization placed and 51% at global route,
against pair-8's 55.8% final; it was not built further in this run.


ECO trials on pair-9's route
----------------------------

Four trials ran the routed ECO (``flow/spr_pair/eco.tcl``) on a copy of
pair-9's detailed route, each in a folder of its own, at the commits named
below. All four found the 89 slew misses that sign-off reported.

- Extraction in a session of its own (``e8aceec``): ``extract_parasitics``
  rewrites the database's wires (it drops the router's patches and joins
  pieces with short and virtual segments), which is what the router had
  refused with DRT-1010 in pair-9's ECO. With the SPEF written by
  ``flow/spr_pair/extract.tcl`` in its own session, the repair
  (``repair_design`` with the flow's 20% margins) made 180 cells new or
  resized, 490 nets were rerouted, and the detailed route reached 0
  violations in its eleventh iteration. The antenna repair that followed,
  outside an incremental global route, stopped the router with DRT-0352
  (congested guides); run between incremental routes it passed. The
  result read 111 slew and 9 capacitance misses: ``repair_design`` had
  split long nets, and a net that it creates has no extracted wires, so it
  drove a 435 um output net with a ``clkbuf_1`` (5.3 ns).
- A second ``repair_design`` on placement estimates (``5f3fb25``): 47 slew
  misses and 1 capacitance miss after the first round; stopped in the
  second, as the next form was ready.
- Upsizing first (``edf76b2``): each driver of a missing pin grows one size
  in its family while the timer reads the extracted wires, which no size
  change invalidates. On the database that the first trial left, this took
  111 misses to 3 before routing. On pair-9's route, three routed rounds
  took 89 to 16 (before routing), 9 and 7; the 7 sit on one net that a
  scan flip-flop of the largest size in its family (``sdfxtp_4``) drives to
  an output buffer, and ``repair_design`` left it alone.
- A ``buf_8`` after each driver with no larger size, and no
  ``repair_design`` (``7ecc353``, the form in the chain): round 0 grew 11
  drivers and buffered 2 (13 cells, 33 nets rerouted), leaving 2 misses;
  round 1 grew one more driver (2 nets rerouted), leaving none. No antenna
  net, setup +0.06 ns and hold +0.06 ns in OpenROAD's report on the
  extracted wires (the kit's maximum extraction rules). The stage is back
  in the chain: the final stage reads ``8_eco.odb``.

The top's registers against the RTL
-----------------------------------

The 316 registers that the ``rtl`` check found different in top-8 and
top-9 were named after the wrong RTL bits. Yosys inferred each router
list's unpacked arrays (``first_stereo_position``, ``first_stereo_slot``,
``list_stereo_*``) and the merger's ``kept_data`` and ``placed_data`` as
memories, and its
``memory_share`` merged their write ports into one wide word, so that
``first_stereo_position[0][0..87]`` in the netlist held what the RTL calls
``first_stereo_position[0..7][0..10]``. The check paired registers of the
same name and found their next states different; the bench and the
equivalence with synthesis were right to pass. ``read_slang
--no-implicit-memories`` keeps such arrays as registers (commit
``3d6c0ea``): 41,426 cells against 41,500, and ``signoff run
signoff/spr_top.toml --only rtl`` on the floorplanned top of that
synthesis (against pair-9's views) passed in 138 s (686 s before), with 26 of 16,824 points on
random cycles.

Not checked yet
---------------

The router lists' difference from the RTL in the ``rtl`` check is not
diagnosed. The top of top-9 was built against pair-7's views and signed off
with pair-8's, not with a partition of its own run. No run has yet rebuilt
both levels from a clean checkout with ``make signoff``.
The partition's flat timing inside the hierarchy is judged only together
with the failing top.
