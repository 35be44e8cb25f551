Procida-SPR implementation plan
===============================

Procida-SPR is built on two levels. The top, ``spr_top``, holds the port
registers, the router, the table engine, eight window memories with their
port registers, the boundary settlement and merger, the raw-readout
pass-through and the ring's head and status segments with both clock
crossings. The pairing partition, ``spr_pair``, is hardened once and placed
four times as ``u_pair0`` to ``u_pair3``, one for each 256-strip segment.
What you see at the ports is specified in the interface specification
(``doc/interface.rst``). This document gives the internal structure, the
pipeline, the memories, the clocks and the floorplan.

Pipeline
--------

A stage is named by the cycle in which its register's output is seen. Cycle
0 is the cycle in which the first half of a crossing is at ``clu_slot``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - top
     - Slots and phase registered at the port, segment and boundary copies
       decoded on the way in
   * - 2
     - router
     - First half compacted into per-partition lists
   * - 3
     - router
     - Second half appended, overflow counted
   * - 4
     - router, table ports
     - Lanes 0 to 2 and the stereo list registered for the partitions in
       cycle 4, lanes 3 to 5 in cycle 5. Memory port registers drive address
       and selects, so each memory samples at the edge that starts cycle 5
   * - 5
     - partition
     - Lane and stereo inputs registered
   * - 6
     - partition
     - Window words registered half a cycle after the read, first step of
       the nearest search
   * - 7
     - partition
     - Nearest search complete
   * - 8
     - partition
     - Bounds and scores
   * - 9, 10
     - partition
     - Lanes 0 to 2 ranked, then lanes 3 to 5
   * - 11, 12
     - partition
     - Resolver rounds one and two
   * - 13
     - partition
     - Points sorted and registered at the outputs, held for two cycles
   * - 14
     - merger
     - Boundary duplicates settled into the merger input registers
   * - 15
     - merger
     - Best twelve chosen and ordered
   * - 16, 17
     - merger
     - The two halves registered at ``spt_point``

Each partition stage after stage 5 works on lanes 0 to 2 in even cycles and
on lanes 3 to 5 in odd cycles, as the lane group that the router sends with
the lanes says. The partition has no phase counter of its own.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Main reset from the top's synchronizer
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset from the top's synchronizer
   * - ``lane_group``
     - in
     - 1
     - ``clk``
     - 0 when the lanes carry axial 0 to 2, 1 for axial 3 to 5
   * - ``lane_axial``
     - in
     - 45
     - ``clk``
     - Lane ``k`` at bits ``15k+14:15k`` as {valid, width[2:0], position[10:0]}
   * - ``stereo``
     - in
     - 136
     - ``clk``
     - Entry ``s`` at bits ``17s+16:17s`` as {valid, slot[4:0], position[10:0]},
       read in group-0 cycles
   * - ``window``
     - in
     - 96
     - ``clk``
     - Lane ``k``'s window word at bits ``32k+31:32k``, late in the cycle after
       the lane was presented
   * - ``point``
     - out
     - 198
     - ``clk``
     - Point ``j`` at bits ``33j+32:33j`` as {valid, position[10:0],
       offset[7:0], score[7:0], slot[4:0]}
   * - ``cfg_load``
     - in
     - 1
     - ``clk``
     - Load the configuration, take the counter snapshot
   * - ``count_clear``
     - in
     - 1
     - ``clk``
     - With ``cfg_load``, clear the counter after the snapshot
   * - ``ring_in``, ``ring_out``
     - in, out
     - 1
     - ``ring_clk``
     - Ring data
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - Shift the segment
   * - ``ring_load``
     - in
     - 1
     - ``ring_clk``
     - Accepted update: held configuration from the shift bits, status bits
       cleared unless ``ring_capture``
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - With ``ring_load``, status bits from the snapshot
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     -
     - Chains 0 to 4 on ``clk``, chain 5 on ``ring_clk``

The lanes, stereo list and group come from router registers at stage 4, so
lane group 0 is at the partition's pins in cycle 4 of the crossing. The
window word of a lane presented in cycle ``t`` arrives late in cycle
``t + 1`` and is registered at the edge that starts cycle ``t + 2``. The
points of a crossing are in the output register in cycles 13 and 14.

Window memories
---------------

Each pair ``p`` has two copies of its table, ``u_table_a<p>`` and
``u_table_b<p>``. Each copy has a read-write port 0 and a read port 1, both
on ``clk``. The memory samples address and selects at a rising edge and
gives the data after the following falling edge, held until the next rising
edge.

.. list-table::
   :header-rows: 1

   * - Memory port
     - Group-0 cycle
     - Group-1 cycle
   * - A port 1
     - read, lane 0
     - read, lane 3
   * - B port 1
     - read, lane 1
     - read, lane 4
   * - A port 0
     - read, lane 2
     - table write
   * - B port 0
     - table write
     - read, lane 5

So a write crossing writes copy B in its group-0 cycle and copy A in its
group-1 cycle. The memory gives no defined result when a port reads the word
that the other port writes in the same cycle, and the two copies differ for
one cycle. The table port at the top therefore keeps the word of the write
crossing in a forwarding register and a hit flag for each lane, and every
read of that word in the write crossing takes the forwarding register
instead of the memory. The forwarding mux sits between the memory outputs
and the partition's window pins.

Chip selects are inactive for empty lanes and while ``scan_en`` or
``test_mode`` is high. All port inputs of a memory come from registers
placed beside it, since the memory's address pins allow a slew of only
0.04 ns.

Configuration ring and crossings
--------------------------------

The ring's shift bits, held configuration and request toggle are on
``ring_clk``. The configuration registers, counters and snapshot are on
``clk``.

- An accepted update (``ring_update`` high, ``ring_shift`` low, ring domain
  out of reset and not seeing the main reset) copies the shift bits into the
  held configuration, loads the status bits and flips the request toggle.
- The main domain synchronizes the toggle through three stages without
  reset and compares it with a last-seen copy, also without reset, which
  follows it in every cycle. A change acts (the ``cfg_load`` pulse) only
  while the main domain is out of reset and does not see the ring reset.
  The action loads the configuration registers from the held configuration,
  starts the table command and takes the snapshot, and copies the toggle
  into the acknowledge toggle.
- The ring domain synchronizes the acknowledge toggle through two stages.
  An update loads the snapshot into the status bits only when the
  acknowledge equals the request toggle and an armed flag is set. The armed
  flag is set by every accepted update and cleared by either reset.
- Each reset reaches the other domain through a two-stage synchronizer
  that delays assertion and release alike. The toggle synchronizer has one
  stage more, so a toggle change that a reset causes always arrives with the
  reset or later, and the receiving side does not act on it.
- The held configuration is not reset, so a reset never changes data that
  the other domain may be sampling.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-flop synchronizers at the top, which ``test_mode`` bypasses. The
synchronized resets go to the top logic and to the partitions as timed
signals, so all five regions leave reset in the same cycle. The partitions
never synchronize a reset themselves.

Clocks
------

``clk`` has one tree at the top. It reaches the four partition clock pins,
which carry the partition's own insertion delay, the sixteen memory clock
pins, which carry none, and the top flops, the pass-through flops among
them. The partition pins are reached earlier than the top flops by the
partition's insertion delay at each corner. Each memory clock pin is reached
0 to 0.5 ns after the window registers that it feeds, because the read data
is held only until the next rising edge. ``ring_clk`` has its own tree. Clock
gates (``spr_clock_gate``) hold the banks that load once per crossing.

At the top the stock tree builder is steered in four places
(``flow/spr_top/cts.tcl``). A ``clkbuf_16`` beside the ``clk`` pin drives
the wire to the tree's root, which the port's ``buf_4`` drove in 1.3 to
1.5 ns at the slow corner. Each clock gate moves to the middle of its
registers before the tree is built, since a gate left beside its enable
logic drove up to 0.33 pF of wire into its own tree. The builder pads every
branch to its latest one with delay buffers and overshoots behind clock
gates (table-port registers came 1.1 ns after the latest unpadded branch),
so a balancing step of its own removes surplus delay buffers, round by
round, wherever every sink below one stays within 0.6 ns before the latest
unpadded arrival and some lie more than 0.1 ns after it; a partition pin
counts with the partition's latency from its slow view. The memory clock
pins are taken off before the tree and hang on the nearest leaf buffer of
the ungated register tree after it, each through a ``clkbuf_4``.

Size
----

The first synthesis of each level was counted before ``NEAREST`` was set
(run records pair-1 and pair-2 in ``runs/runs.rst``). With the flow's own
mapping the partition had 18,335 cells at ``NEAREST`` = 4 and 22,345 at 6,
so ``NEAREST`` = 4 comes nearest the estimate of 18,000 cells and is kept.
After the rework of the nearest search the partition has 16,562 cells
(run pair-5). The top is mapped with the area script, which its merger needs
for speed, and has 41,500 cells (38,504 without buffers and ties), almost
three times the estimate of 14,000. The router lists (a crossbar from 32
slots into 56 list entries for each partition) and the merger's
twelve-of-24 ranking make most of it. Nothing was added or removed to move
either count.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Object
     - Size or place
     - Reason
   * - ``spr_pair`` die
     - 527.62 x 791.52 um
     - 1.5 tall, sized for 50% utilization as placed (51% reached)
   * - Top die
     - 4400 x 2300 um
     - 1.91 wide, the height follows from the stack below. The width beyond
       the rows gives the router's and the merger's logic about 1,050 um at
       each end, where the placer puts them (run top-9; 1.52 wide and
       3500 um in top-8)
   * - Memory rows
     - 30 um inside the north and south die edges, 60 um apart
     - A copies mirrored (MX) north, B copies R0 south, so that ``dout1``
       and ``clk1`` face the partitions
   * - Memory-to-partition channels
     - 300 um
     - 120 um overflowed at the first global route (run top-2), 140 um
       still did (run top-4), and 180 um left the cut beside ``u_pair0`` at
       99% of its derated tracks (run top-7)
   * - Partition row
     - ``u_pair0`` to ``u_pair3``, R0, 40 um channels, centred on the die
     - Channels hold no cells (hard blockage, rows removed)
   * - Gaps between memories
     - Soft placement blockage
     - Keeps the placer from filling the mouths of the gaps

Each memory's top edge sits 0.8 um above a multiple of the 6.9 um
global-routing cell, since other offsets overflowed at the memories' edges.
A partition has its inputs on the west part and its points on the east part
of both its north and south edges, so each channel carries half of every bus
and a partition's own nets do not cross its middle. Lane 0 of the window
enters on the north edge, beside the A copies, and lanes 1 and 2 on the
south edge. The ring, reset, clock and scan pins are on the west and east
edges at mid-height, where they cross a 40 um channel to the next
partition.

The vertical cut through the middle of a partition is crossed by 888 to
1,501 nets (run top-8's placement judge). Between the memory rows it has
2,546 horizontal tracks on met1, met3 and met5 (met5 alone over the
partition), 2,037 after the global router's 0.2 adjustment. That is the
capacity that the channel width buys. It is not yet enough where the
router's outputs enter the north channel, as the run record explains.

Power grid
----------

The partition has met1 rails and 1.6 um met4 straps at a 27.14 um pitch,
with its supply pins on met4. The top has met4 straps at a 55.2 um pitch and
met5 straps at a 27.2 um pitch across the die width, fed at both ends on the
west and east die edges, and joins the partitions and the memories from
met5. The IR-drop limits (1% in the partition, 2% at the top, each memory
taken at 3 mW) are not measured yet.

RTL freeze
----------

The RTL is frozen at commit ``fc75614``, the last commit that changed
``rtl/``. The checks of the first routed partition (bench, coverage,
mutants, gate-level runs, equivalence and the four-state reset check) call
for no further change, and coverage (90% of lines and branches) runs in CI
with the other function checks. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The top's
global route is such a report: if the router lists' crossbar has to move
to relieve it, that change is made under this rule.
