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
the lanes says. The partition has no phase counter of its own. The router
presents each list once: group 0 in the cycle after the list is loaded, group
1 in the cycle after that. A cycle that follows neither, which a first half
cut short by the next cycle's ``clu_first`` leaves, gets group 0 with no valid
lane and no memory read, so no partition sees a crossing's group 1 twice or
counts its clusters again.

A crossing enters the lanes only with its second half, so the merger takes
``spt_first`` from a line of 15 registers behind the port stage's phase, not
from the lanes: a first half that the next cycle's ``clu_first`` cuts short
never reaches the lanes but still gets its ``spt_first``. Router list 0 marks
the group-0 cycle of each list that it loaded (``lane_piped``), and the
merger's phase line follows that mark, so points leave only in the two output
cycles of a crossing that went through the lanes, and ``spt_point`` is zero in
every other cycle.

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
     - 0 when the lanes carry axial 0 to 2 or no valid lane, 1 for axial 3 to 5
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
placed beside it. The kit's Liberty of the memory gives ``addr0``, ``addr1``
and ``wmask0`` a ``max_transition`` of 0.04 ns, and its setup and hold tables
for those pins stop at 0.04 ns of input slew. The flow's run-time copy of the
Liberty leaves that limit out, since it stops the resizer at the slow
corner; instead the clock-tree stage gives each of the 176 pins a driver
chain of its own beside it (a ``buf_8``, an ``inv_16``, and a ``clkinv_16``
at the pin; the two inverters and the nets inside the chain are held
dont_touch, and the ``buf_8`` is left free for hold repair;
``flow/spr_top/memory_drivers.tcl``). The
memory's Liberty measures slew from 10% to 90% and the cells' from 20% to
80%, so the timer takes a cell's slew times 4/3 at the memory pin, and only
a ``clkinv_16`` beside the pin with a sharp input reaches 0.04 ns at the
slow corner (worst 0.0372 ns of the 176 on trial t53's placement with
estimated wires; 0.0443 ns with an ``inv_16`` last). Sign-off reads
a copy of the Liberty that keeps the kit's limit, so its electrical item
judges every one of those pins at both corners, and ``make
memory-pin-slew`` reports their worst slew on the routed top (run
top-27: 0.0382 ns slow and 0.0202 ns fast, none over).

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

At the top, ``clk`` is distributed by a designed trunk, and the stock tree
builder builds only below its taps (``flow/spr_top/cts.tcl`` and
``flow/spr_top/trunk.tcl``). A ``clkbuf_16`` beside each clock pin drives
the wire onwards, since the port's ``buf_4`` took 1.3 to 1.5 ns at the slow
corner for ``clk`` and the ``ring_clk`` port saw 683 fF with a 2.94 ns slew
at its root buffer without one (run top-11). From the ``clk`` buffer a hub
about 650 um east starts two spines of ``clkbuf_16``, one just north and one
just south of the partition row, with a node at each end of the row and in
each channel, about 600 um apart. A spine stage drives about 150 fF and
takes about 0.45 ns at the slow corner. The taps hang on the nearest node
on their own side of the row, since only met5 crosses it.

.. list-table::
   :header-rows: 1

   * - Tap
     - Place
     - Sinks
   * - Partition
     - Beside each partition's clock pin, fed from the north end of its
       channel (``u_pair0`` from the west end)
     - The partition's ``clk`` pin
   * - Register region
     - At the median of its registers
     - The port registers, each router list with its partition's member
       registers, the merger, the table ports north and south of the row,
       the table engine, the ring and snapshot logic, and the pass-through.
       A register more than 600 um from its region's tap moves to the
       nearest register tap
   * - Clock gates
     - At the median of the region's gates
     - Every clock gate of a region, so that its registers come one gate
       and one tree later than the region's own

Each tap gets a chain of ``clkdlybuf4s50_1`` and ``clkbuf_1`` pads, sized at
both corners, so that the middle of its registers' arrivals meets the
latest tap, and each partition pin leads by the partition's own latency
from its slow and fast views. Four rounds of sizing and one of timing only
settle it. On run top-14's placement this gave register arrivals of 5.10
to 5.55 ns at the slow corner and 2.01 to 2.27 ns at the fast one, the partitions'
registers 5.26 to 5.40 ns through their pins, and 377 hold buffers, against
4.13 to 6.26 ns and 1,554 hold buffers with the stock tree (trials k7 and
k8, placement parasitics). Skew is 0.45 ns across the registers and 0.68 ns
with the memory clock pins, against the specification's 0.7 ns.

``ring_clk`` gets its own stock tree below its pin buffer. The builder moves
the driver of each net it builds to the middle of the net's sinks, which
took the ``ring_clk`` pin buffer 1.9 mm from its pin (505.9 fF on the port,
run top-17). So after the builder the pin buffer goes back beside its pin,
fixed, and a line of ``clkbuf_16`` at most 750 um apart runs from it to each
of the ring's two tree roots (the partitions' ``ring_clk`` pins and the
ring's registers), up or down the west side of the partition row and along
the channel on that side. Each ring net whose box spans more than 300 um is
split into lines of ``clkbuf_16`` at most 300 um apart, one to each group of
its loads within 150 um of the group's middle: the builder's top register
net spanned 2.4 mm with 14 loads and a 0.93 ns slew. On run top-18's routes
no ``ring_clk`` pin misses the 150 ps clock slew at the typical corner, but
every ring sink is reached through the middle of the die: the top ring
registers spread over 1.57 ns at the slow corner and the latest comes at
6.11 ns, and the partitions' ``ring_clk`` pins spread over 3.74 to 5.00 ns,
against a 100 ns period (design review G7 to G12). The clock stage now
legalizes the builder's buffers before it runs the lines and splits, leaves
the port net out of the splits, and removes any line buffer whose only load
is a clock buffer within 25 um. On top-15's placement (trial t34, placement
parasitics) that brings the latest top ring register from 6.29 to 5.31 ns
and the partitions' ``ring_clk`` pins from 4.12 to 5.42 ns to 2.96 to
4.46 ns at the slow corner, with the main clock unchanged; the lines still
reach every ring sink through the middle of the die (G7, open).

The insertion and skew limits of 6.0 ns and 0.7 ns are read as limits of the
main clock. The requirements give them from the block's clock pin through
the partitions, with the skew across all main-clock sinks, and the
architecture gives ``ring_clk`` its own tree with loose timing. The
clock-arrival check therefore holds ``clk`` to both limits and reports the
ring clock's insertion beside them without a limit. On top-18's final
database it reads 4.28 to 6.11 ns over 361 ring registers at the slow
corner and 1.71 to 2.44 ns at the fast one, so the ring would miss the
6.0 ns limit by 0.11 ns if it applied there.

Each clock gate moves to the middle of its registers before the tree is
built, since a gate left beside its enable logic drove up to 0.33 pF of wire
into its own tree. After the tree, registers that stand across the
partition row from their leaf's driver get a ``clkbuf_16`` of their own on
their side: the snapshot's gated tree drove 16 registers south of the row
over 1.1 mm of wire from leaves north of it (trial t35). A balancing step then removes the builder's surplus
delay buffers below the taps. The memory clock pins are taken off before the
tree and hang on the ungated register tree after it, each through a
``clkbuf_8``, never on a trunk, tap or pad buffer (a ``clkbuf_4`` gave up
to 0.48 ns of slew at the typical corner, trial t36). Each hangs on the tree
buffer whose arrival, with the new buffer and its wire, comes nearest
0.25 ns after the window registers of its partition at both corners (the
partition's clock pin plus its latency from the views), and a memory that
misses is moved once more with the error that it showed. With the trunk, 16
of 16 land inside the window at both corners on run top-14's placement;
on the routes of runs top-17 and top-18 only 6 of 16 do at the slow corner,
the others up to 0.33 ns early, because the routes move each memory clock
0.02 to 0.59 ns earlier against this estimate (slow corner, top-17).
Note that a memory 0.5 ns after registers that sit in the middle of a
0.45 ns spread stands 0.725 ns after the earliest register, so the window
alone does not hold the skew limit. The clock-arrival check measures skew
over every sink, memories included.

Size
----

The first synthesis of each level was counted before ``NEAREST`` was set
(run records pair-1 and pair-2 in ``runs/runs.rst``). With the flow's own
mapping the partition had 18,335 cells at ``NEAREST`` = 4 and 22,345 at 6,
so ``NEAREST`` = 4 comes nearest the estimate of 18,000 cells and is kept.
After the rework of the nearest search the partition has 16,562 cells
(run pair-5). The top is mapped with the area script, which its merger needs
for speed, and had 41,500 cells flat (38,504 without buffers and ties), almost
three times the estimate of 14,000. With its units kept as modules, so that
the floorplan can place each one, it has 48,824 (run top-12), inside the
specification's 1.5 times its planned 42,000. The router lists (each
compacts the 16 slots of a half crossing into 6 axial and 8 stereo entries,
once for each half) and the merger's twelve-of-24 ranking make most of it.
Since the lists compact with a shifter network in place of a crossbar
(RTL freeze, below), the top has 46,551 cells at synthesis (trial t42).
Nothing was added or removed to move either count.

Floorplan
---------

The top is laid out along the data flow. The cluster slots enter on the west
edge, the four router lists sit in the north channel, each in front of its
own partition's inputs, and the merger sits in the south channel, where the
points leave the partitions. Every unit is synthesized as a module of its
own (``SYNTH_KEEP_MODULES`` in ``flow/spr_top/config.mk``), so the
placement script finds its cells by name and fences the router lists and the
merger (``flow/spr_top/groups.tcl``). The port stage's member registers
(``slot_axial`` and ``slot_stereo``, bits 16p to 16p+15) feed router list p
alone, so each partition's 32 stand in its list's fence and are clocked
from its tap. Their long wire from the west edge then lies between the
segment decode and the register, on the cluster inputs' budget of about
6 ns, and not between the register and the list's network, which takes
about 10 ns of the period by itself (design review C2 and M1 to M5). The
other units stay free and settle between their neighbours: the slot field
and phase registers near the west edge, each table port between its
memories and its partition, and the pass-through near its pins in the east.

Long wires are repeated far apart. ``repair_design`` spaces a long wire's
repeaters about 230 um apart whatever its settings, and at the slow corner
each such buf_6 stage costs about 0.4 ns, although the wire between two of
them adds only a few picoseconds (1.8 ns a millimetre on t50's routes).
After each ``repair_design`` the place and global route stages therefore
keep the first repeater of each chain and then one every 900 um, sized to
buf_16, and repair again what that leaves over its slew or capacitance
limit (``flow/spr_top/repeaters.tcl``). On t50's placement a window read
into ``u_pair2`` arrived 2.2 ns earlier for it (``runs/runs.rst``).

.. list-table::
   :header-rows: 1

   * - Object
     - Size or place
     - Reason
   * - ``spr_pair`` die
     - 557.52 x 837.76 um
     - 1.5 tall, sized for 50% utilization of its final cell area
   * - Top die
     - 4140 x 2430 um
     - 1.70 wide. The height follows from the stack below. The width is the
       least that keeps the height at most 1/1.7 of it, and the area
       (10.06 mm2) stays within the specification's goal of 10.12 mm2
   * - Memory rows
     - 32.76 um (south) and 34.9 um (north) inside the die edges, 60 um
       apart, centred on the die (2912.4 um long)
     - A copies mirrored (MX) north, B copies R0 south, so that ``dout1``
       and ``clk1`` face the partitions
   * - Memory-to-partition channels
     - 293.8 um south, 397.7 um north
     - Each holds one row of fenced units, the table ports and the buses
       along it. The north channel also carries the slot bus past the
       lists, and at 300 um it overflowed horizontally by 4,031 (run
       top-13). The north channel holds the deeper fences (253 um) and
       keeps 134 um in front of its memories for the table ports (trial
       t49)
   * - Partition row
     - ``u_pair0`` to ``u_pair3``, R0, 40 um channels, centred on the die,
       top edge 0.8 um above a global-routing cell edge
     - The channels have no rows, so they hold no cells. With the top edge
       0.06 um above a cell edge, the router saw every north pin inside a
       blocked cell (946 of overflow in run top-14)
   * - Router list fences
     - One per partition, the partition's width less 5 um at each side, from
       10 um above the partition, deep enough for a 30% fill of the list's
       cells as synthesized (about 253 um with the compaction network, trial
       t49). Each also holds its partition's 32 member registers (about
       1,000 um2, 30.7% in all)
     - The list's outputs (182 bits) drop straight into the partition's
       north pins. The shared slot fields run once along the channel, and
       each list's 32 decoded member bits come on its own wires from the
       decode near the west edge, in place of four list buses out of one
       crossbar
   * - Merger fence
     - 140 um deep, 50 um above the south memories, centred on the row and
       wide enough for a 27% fill (2,762 um, inside the memories' span;
       trial t50)
     - The point buses (198 bits a partition) meet half way along the row,
       and only the 121-bit result runs on to the east edge. The band of
       about 104 um above it lets the buses turn into the fence and keeps
       room for the window multiplexers of ``u_pair1`` and ``u_pair2``. At
       200 um deep and 50 um below the row, the fence's top 50 um
       overflowed vertically by 1,096 (run top-14)
   * - Gaps between memories
     - Rows kept, no blockage
     - The memories' side address pins need their drivers beside them
       (0.04 ns slew limit)

The list fences are filled to 30% by their units' cells as synthesized and
the merger's to 27% (the placer's target density is 0.36 inside and
outside them, just above the fullest fence). At 45% the placement judge
read 16,604 of overflow and -1.74 ns placed, at 38% 9,138 and +0.58 ns
(runs top-12 t3 and t4). Placement blockages are not used: the global
placer counts each blockage against every fence's free area and diverged
(GPL-0305).

Every buffer and resized cell of a fenced unit must stay in its fence.
The timing-driven placement therefore keeps none of its own buffers, which
would join no fence, and each legalization first adopts the new cells that
stand inside a fence and reports any of the unit's cells left outside it.
With the repairs inside, fences sized for 38% at synthesis ended 46 to 52%
full after the global route's repair (run top-21), and the detailed route's
violations gathered in the fullest (trial t48: list 0 at 52.2% held 2,760
of 8,785 after the tenth iteration, list 3 at 46.5% held 80). Sized for 30%
(the merger for 34%), the lists ended 38 to 42% full and the merger 52%,
and the detailed route lost about a quarter of its violations an iteration
(trial t49: 4,157 after the eighth iteration, against 18,733 for t48).
The merger, still 52% full, then held 710 of the 1,199 violations left
after the tenth iteration (run top-22), and its late iterations took up
to 34 minutes. Sized for 27%, it ends 42% full, the first global route
overflows by 121 in place of 836, and 927 violations were left after the
ninth iteration in place of 3,189 (trial t50).

The top's scan chains are stitched by place after global placement, and
each stays on one side of the partition row. The flops south of the row's
middle get two chains and those north of it five, in proportion to their
counts (770 and 591 flops a chain in run top-15). The ring chain runs
through the south half and back through the north half, so it crosses the
row once. Stitched in bands of height, the middle band crossed the row in
every 20 um column (58 scan nets in run top-13), and the row can be crossed
only in its three channels and beyond its ends.

Each memory's top edge sits 0.8 um above a multiple of the 6.9 um
global-routing cell, since other offsets overflowed at the memories' edges.

Partition pins
~~~~~~~~~~~~~~

Every input that the router list drives enters on the partition's north
edge, and every point leaves on its south edge. Pins stand 1.75 to 3.1 um
apart on met2 tracks. Lane 2 of the window comes from port 0, whose pins
face the die edge in both copies, so its read data runs around a memory to
the partition. It is the longest window path and is read in flat timing.

The partition's abstract carries a gate area of 0.06 um2 on each input,
which the stock abstract leaves out, so that the top's antenna check sees
a gate behind every input. It gives the outputs no drain area. A driver
protects a wire only from the metal that joins it, and the buffer inside
the partition may reach its met2 or met3 pin only through a higher metal,
while the top's antenna check counts a macro pin's drain from the pin's
layer up. Each net from a partition output is therefore repaired at the
top as though nothing drove it. The wire inside the partition on the pin's
metal is not in the abstract either: the top's repair aims 30% under each
limit to leave room for it, and the layout antenna check (``make
gds-antenna``) reads the GDS with the partitions' and memories' own metal.

A gate of 0.06 um2 at the end of a long net needs more diodes than a net
can carry, so the top's global route stage gives each macro input whose
driver stands more than 50 um away its own ``buf_8`` beside the pin
(``flow/spr_top/pin_buffers.tcl``). Along the partitions' north edges the
router lists' fences stand 10 um away, and a cell outside a fence finds
room only in that channel, so there the buffer is a member of the list's
fence, in its rows above the pin, and is given from 15 um. The fences are
exclusive, so the antenna repair's legalizer moves a diode that it puts
beside a fenced gate out of the fence; after each repair the diodes that
stand over 20 um from their nearest gate join the nearest fenced gate's
fence beside it (``flow/spr_top/diode_fences.tcl``), and the nets that
this changes are routed again.

Over a memory or partition the global router has only met5, which runs
east-west, since the stage walls met1 to met4 over each macro; a net
whose ends lie north and south of a macro must go round it through a gap.
Where the gaps are full, the router may leave such a net across the macro
as overflow, and the detailed router then runs it through the macro's own
metal. The global route stage therefore reads its guides after the route
that follows the repairs and again after the antenna rounds
(``flow/spr_top/macro_crossings.tcl``): a net with a met1 to met4 guide
over 100 um inside a macro, on which it has no pin, gets a ``buf_16`` in
the gap beside the macro, half way along its edge, and the loads beyond
the macro move onto it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - North
     - ``lane_group``, ``lane_axial``, ``stereo[67:0]`` over 2 to 40% of the
       width, ``window[31:0]`` (lane 0, port 1 of the A copy) over 43 to 57%,
       ``stereo[135:68]`` over 60 to 98%
   * - South
     - ``point[98:0]`` over 2 to 33%, ``window[95:32]`` (lane 1 from port 1
       of the B copy, lane 2 from port 0 of either copy) over 36 to 64%,
       ``point[197:99]`` over 67 to 98%
   * - West, east
     - Clock, reset, ring and scan pins at mid-height, as before

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and place
   * - ``clu_slot``, ``clu_first``
     - West, from the middle of the partition row to 20 um below the north
       memories
   * - ``clk``, ``rst_n``, ring, scan, ``test_mode``
     - West, lower half of the partition row
   * - ``spt_point``, ``spt_first``
     - East, from 20 um above the south memories to the middle of the
       partition row
   * - ``raw_in``, ``raw_out``
     - South and north, east of the memory rows

Pins stand at least 2 um apart, so each bus group takes half of the
partition row's height as well as its channel.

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

The RTL was frozen at commit ``fc75614``. The checks of the first routed partition (bench, coverage,
mutants, gate-level runs, equivalence and the four-state reset check) call
for no further change, and coverage (90% of lines and branches) runs in CI
with the other function checks. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The top's
global route is such a report: if the router lists' crossbar has to move
to relieve it, that change is made under this rule.

One change has been made under this rule, at commit ``c3d46ba``, with the
detailed routes of top-17, top-18 and trials t32 and t39 as its reason
(``runs/runs.rst``): each of those routes stopped in the router lists'
fences. Each list used to gather its slots with a crossbar, a one-hot place
for every slot and an AND-OR of all 16 slots into each of its 14 entries, so
each low position bit of a slot fed 14 gates spread over the fence (the
width bits 6 and the top position bits 8). The list now closes the gaps between its
members with a four-stage shifter (``rtl/spr_slot_compact.sv``). Each
member moves down by its count of non-members ahead, one bit of that count
per stage and the lowest bit first, so members keep their order and never
meet at one position. The compacted members are then shifted up by the
base, which is zero for the first half and the first half's count for the
second. Every output equals the crossbar's in every case, empty entries
included, and ``make formal-compact`` proves it: ABC proves both networks of
a list (6 entries of 12 bits and 8 entries of 15 bits) equal to the gather
of the RTL freeze, which is kept in ``formal/reference/``, and the same
script must find a counterexample on a network whose first stage reads the
highest bit of each count instead of the lowest. Both run in CI. The
specification and the model are unchanged. The bench, coverage, the
mutants and the four-state reset check were run again on the change
(CI run of ``c3d46ba``), and the pairing test gained crossings that fill
the lists of two pairs (README, mutants). The gate-level runs are repeated
by the next whole sign-off run.
