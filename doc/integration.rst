Procida-SPR integration guide
=============================

Procida-SPR pairs the axial and stereo clusters of one strip module and sends
the best twelve space points of each bunch crossing to the output-link block.
You receive it as one hard block, ``spr_top``, in sky130 (``sky130_fd_sc_hd``)
with a single 1.80 V supply. It sits between the aggregation block, whose
sixteen cluster slots enter on the west edge, and the output-link block, which
takes the space points on the east edge. The raw-readout bus passes through it
from the south edge to the north edge in exactly two ``clk`` cycles.

The block holds the four copies ``u_pair0`` to ``u_pair3`` of the hardened
pairing partition ``spr_pair``, the eight window memories
(``sky130_sram_2kbyte_1rw1r_32x512_8``), the router, the merger and the
configuration ring. The main clock ``clk`` runs at 80 MHz and the ring clock
``ring_clk`` at 10 MHz, asynchronous to it. The behaviour at the ports is given
in the interface specification, and the floorplan, clocks and power grid in
the implementation plan. The floorplan that the flow now builds is
4140 x 2430 um (implementation plan, section Floorplan).

What you receive
----------------

``make handoff`` writes the views of both levels into ``build/handoff/`` from
the final databases of the release run, without rebuilding either level. It
then reads every view back in OpenROAD and OpenSTA, and times the top from its
own model against the flat hierarchy, port by port, to within 0.1 ns at the
slow and fast corners. The two reset ports are reported there but not judged,
because their bound ignores the clock latency, which a model cannot carry. The
corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, extracted with the
kit's maximum, nominal and minimum rules.

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff/``
     - Contents
   * - ``spr_top/spr_top.gds``
     - Layout of the whole block, with the partitions' and memories' layouts
       merged in
   * - ``spr_top/spr_top.lef``
     - Abstract: outline, signal and supply pins, and obstructions over every
       layer it occupies
   * - ``spr_top/spr_top.v``, ``spr_top/spr_top.pg.v``
     - Netlist without and with supply connections
   * - ``spr_top/spr_top_<corner>.lib``
     - Timing model of the block at each corner
   * - ``spr_top/spr_top_<corner>.spef``
     - Parasitics of the top at each corner
   * - ``spr_top/spr_top.func.sdc``, ``spr_top/spr_top.shift.sdc``
     - Constraints of the functional and scan shift modes, as sign-off reads
       them
   * - ``spr_pair/``
     - The same views of the partition, for timing the hierarchy flat
   * - ``budgets.rst``, ``clock_arrival.rst``
     - Copies of the Partition port budgets and Clock arrival pages that match
       the views
   * - ``manifest.txt``
     - Every file with its size, SHA-256 and source, the commit, and the
       verdict of each read-back check
   * - ``checks/``, ``logs/``
     - Logs of the read-back checks and of every tool run

The timing model is written with ``scan_en`` and ``test_mode`` free, so every
port keeps its arcs in both modes. The hand-off does not copy the memory
views. To time the hierarchy flat you also need the flow's run-time copy of
the memory Liberty, ``build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib``. The
memory has a typical view only, which the constraints derate by 10% at every
corner, and the run-time copy adds a rising-edge minimum arc of 0 ns on the
read data (Design review, row R3). Every figure that rests on that view is an
estimate.

Pins
----

Signal pins sit on the die edge on met3 on the west and east edges and on
met2 on the north and south edges, at least 2 um apart and at least 20 um
from each corner. The supply pins are the ends of the met5 straps on the west
and east edges (section Supplies and IR drop).

The table below was generated from the abstract that a development run of the
hand-off wrote from run top-11, the last top routed to GDS, which is
4400 x 2300 um. The flow has since moved to the 4140 x 2430 um floorplan and
places the pins along the data flow, so the release run's table will differ in
its spans. On the west edge the cluster
slots now run from the middle of the partition row to 20 um below the north
memories, and the clock, reset, ring, scan and ``test_mode`` pins face the
lower half of the partition row. On the east edge the space points run from
20 um above the south memories to the middle of the partition row. The
raw-readout pins stay in the column east of the memory rows (implementation
plan, section Top pins). You generate the table again from the release run's
abstract with the command below, where ``RUN`` names the run::

   python3 scripts/pin_table.py RUN build/handoff/spr_top/spr_top.lef --doc doc/integration.rst

.. begin generated pin table (scripts/pin_table.py, run top-11 at commit 7ecc353, written by a development run of scripts/handoff.sh); do not edit

``scripts/pin_table.py`` generated this table from the abstract of run top-11
at commit 7ecc353, written by a development run of scripts/handoff.sh. Rerun
the script rather than edit it.

========  =============================================  ====================
Input     File                                           SHA-256 (first 16)
========  =============================================  ====================
Abstract  ``build/handoff_dev/run/spr_top/spr_top.lef``  ``d12a0bdc18f45b7e``
========  =============================================  ====================

``spr_top`` is 4400 x 2300 um. Each span is measured along its edge from the
south-west corner of the die, in y on the west and east edges and in x on the
north and south edges. The count of a supply is its number of strap ends on
that edge.

====================  =========  =====  =====  =====  =========  =======
Pins                  Direction  Side   Layer  Count  From (um)  To (um)
====================  =========  =====  =====  =====  =========  =======
``scan_out[31:0]``    out        west   met3   32     575.47     789.97
``scan_in[31:0]``     in         west   met3   32     787.63     1353.01
``scan_en``           in         west   met3   1      1258.87    1259.17
``ring_clk``          in         west   met3   1      1260.91    1261.21
``ring_shift``        in         west   met3   1      1279.27    1279.57
``clu_slot[255:0]``   in         west   met3   256    1281.31    1826.29
``test_mode``         in         west   met3   1      1289.47    1289.77
``ring_rst_n``        in         west   met3   1      1291.51    1291.81
``ring_out``          out        west   met3   1      1307.83    1308.13
``ring_update``       in         west   met3   1      1311.91    1312.21
``ring_in``           in         west   met3   1      1383.31    1383.61
``rst_n``             in         west   met3   1      1405.75    1406.05
``clk``               in         west   met3   1      1420.03    1420.33
``clu_first``         in         west   met3   1      1730.11    1730.41
``VSS``               ground     west   met5   84     24.70      2283.90
``VDD``               power      west   met5   83     38.30      2270.30
``raw_out[71:0]``     out        north  met2   72     3668.20    3831.64
``spt_point[119:0]``  out        east   met3   120    516.31     761.41
``spt_first``         out        east   met3   1      669.31     669.61
``VSS``               ground     east   met5   84     24.70      2283.90
``VDD``               power      east   met5   83     38.30      2270.30
``raw_in[71:0]``      in         south  met2   72     3668.20    3831.64
====================  =========  =====  =====  =====  =========  =======

.. end generated pin table

Clock latency
-------------

Each clock pin drives its own tree through a ``clkbuf_16`` placed beside it.
The ``clk`` tree reaches the top registers, the sixteen memory clock pins and
the four partition clock pins, behind which each partition has a tree of its
own. The ``ring_clk`` tree is separate. The timing models count the trees into
the arcs of every port, so you time the block against its clock pins and must
not add its insertion a second time. You need the latency itself only to
balance your own clock tree against the block.

The Clock arrival page gives the arrival of ``clk`` at every sink, timed flat
with each partition copy's netlist and parasitics. ``make clock-table``
generates it from the release run's databases, and ``make handoff`` copies it
into ``build/handoff/clock_arrival.rst``. It has one section for each corner
(ss_100C_1v60 and ff_n40C_1v95), each with three tables:

- Sink classes gives the earliest, latest and mean arrival of the partition
  clock pins, the partition registers, the memory clock pins, the top
  registers and the pass-through registers.
- Insertion and skew gives the insertion and skew over every sink against
  the limits of 6.0 ns and 0.7 ns.
- Memory clocks gives each memory clock pin's arrival against the window
  registers its read data feeds, which it must follow by 0 to 0.5 ns.

The page covers ``clk`` only, and the arrival of ``ring_clk`` is carried by
the timing models alone. It has not been generated from a release run, so
this guide quotes no latency.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The Sink classes table of the Clock arrival
page shows how far the registers' arrivals lie behind the pin. ``clk`` runs at
12.5 ns in functional mode and 40 ns in scan shift mode, with 0.4 ns of setup
and 0.05 ns of hold uncertainty. ``ring_clk`` runs at 100 ns in both modes, with 3.0 ns
and 0.05 ns. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every
output is loaded with 15 fF. Cells and wires are derated by 5% early and late,
and the memories by 10%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional max (ns)
     - Min (ns)
     - Shift max (ns)
   * - ``clu_slot``, ``clu_first``
     - ``clk``
     - in 5.0
     - in 0.1
     - in 10.0
   * - ``spt_point``, ``spt_first``
     - ``clk``
     - out 6.5
     - out 0.0
     - out 10.0
   * - ``raw_in``
     - ``clk``
     - in 6.0
     - in 0.1
     - in 10.0
   * - ``raw_out``
     - ``clk``
     - out 6.0
     - out 0.0
     - out 10.0
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - in 45.0
     - in 0.1
     - in 45.0
   * - ``ring_out``
     - ``ring_clk``
     - out 45.0
     - out 0.0
     - out 45.0
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - in 5.0
     - in 0.1
     - in 10.0
   * - ``scan_in``
     - ``clk``, and ``ring_clk`` for chains 5, 11, 17, 23 and 31
     - in 5.0
     - in 0.1
     - in 10.0
   * - ``scan_out``
     - ``clk``, and ``ring_clk`` for chains 5, 11, 17, 23 and 31
     - out 6.5
     - out 0.0
     - out 10.0

``scan_en`` and ``test_mode`` are held constant within each mode and may
change only between shift cycles. In functional operation either may rise or fall
while a table command runs; the interface specification (Window tables)
gives what the memories then hold. ``rst_n`` and ``ring_rst_n`` are asserted
asynchronously and need no timing against either clock. The block bounds its
own path from each reset pin to 10 ns.

Inside the block, the Partition port budgets page gives the budgets that
every partition pin must hold for the copy that lies farthest from its logic,
and derives them from the floorplan with an estimated wire delay of 0.9 ns/mm.
The figures of the window paths, from the memories' read data to the
partitions' window registers, rest on the memory's typical-only view and are
estimates. The section Flat timing of that page holds every copy's budgets
against the flat timing of the release run's databases, and is generated by
``make budgets-table``. It holds no figures yet.

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS``. The met5 straps run the
full die width, 1.6 um wide at a 27.2 um pitch for each net, with ``VDD`` and
``VSS`` alternating 13.6 um apart. Each strap ends in a pin on both the west
and the east edge, and you must connect the strap ends on both edges, because
the grid is built to be fed from both ends (implementation plan, section Power
grid). Below met5, the top has met4 straps at a 55.2 um pitch and met1 rails,
and it joins the partitions and memories from met5.

The specification's limit on static IR drop is 3% of the supply, shared
between the two levels. Both shares are measured inside the block, so the drop
in your own grid up to the strap ends is not part of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 1.80 V
     - Measured
   * - Top grid, from the strap ends to the cells, partitions and memories
     - 2%
     - 36 mV
     - 0.80% in run top-11, an estimate
   * - Partition grid, from its met4 pins to its cells
     - 1%
     - 18 mV
     - 0.0066% in run pair-11

The top's figure takes each memory at 3 mW, since the memory has no power
view, so it is an estimate, as is the block's power of 211.9 mW over the
bench workload (run top-11).

Keep-outs and routing layers
----------------------------

The block routes on every metal layer of the kit, met1 to met5, with its power
grid on met4 and met5. Its abstract obstructs li1 to met5 over the whole
outline, so you must keep every layer above the block clear. No signal route,
no strap of your grid and no fill of your own may cross it, met5 included.
Reach every signal pin from outside the outline on its own layer, and the
supplies only at the strap ends.

Start-up and ring programming
-----------------------------

The window tables are not reset and hold unknown words after power-up, so you
must fill or write every word that traffic will read before you trust the
space points. All table and configuration traffic goes through the 281-bit
ring on ``ring_clk``. The bit of every field is given in the interface
specification (section Configuration ring, Ring map), and ``ring_out`` shows
``R[0]``. Every update loads every configuration field of the ring, so each
vector you shift in must carry the ``margin``, ``enable`` and ``narrow_max``
values you want, whatever its command.

1. Hold ``scan_en`` and ``test_mode`` low, run ``clk`` and ``ring_clk``, and
   keep ``ring_shift`` and ``ring_update`` low.
2. Pull ``rst_n`` and ``ring_rst_n`` low together for at least their minimum
   lengths (table below), with both clocks running, then release both.
3. Wait for the first accepted ``ring_clk`` edge (table below). Shift in a
   vector with ``op`` 2 (fill), ``pairs`` 1111, ``data`` set to the window
   word that most addresses use and ``enable`` 0 in every pair. Shift ``V[0]``
   first and ``V[280]`` last, one bit per edge with ``ring_shift`` high, then
   give one edge with ``ring_update`` high and ``ring_shift`` low. The fill
   starts within eight ``clk`` cycles and takes 512 crossings (1024
   ``clk`` cycles).
4. Read the status. Send an update with ``op`` 0 (nop), wait at least four
   ``ring_clk`` cycles, send a second nop update and shift the ring out. The
   status holds a snapshot only when ``fresh`` (``R[0]``) reads 1. ``busy``
   (``R[1]``) stays set until the last table command has finished, and
   ``dropped`` (``R[2]``) shows that a table command arrived while another
   ran and was ignored. Repeat until ``busy`` reads 0.
5. Write every word that differs from the fill word, one update each, with
   ``op`` 1 (write), ``pairs``, ``address`` and ``data``. A write takes one
   crossing. Read the status between commands as in step 4, or a command that
   arrives while another runs is dropped.
6. Send a nop update that sets ``enable`` in every pair that should report
   points, with ``margin`` and ``narrow_max`` as the module needs. Set
   ``clear`` in it to clear the counters and ``dropped``.
7. Send crossings with ``clu_first`` high in every other cycle. The best six
   space points of a crossing appear at ``spt_point`` 16 cycles after its first
   half, with ``spt_first`` high, and the next six one cycle later.

Change ``margin``, ``enable`` or ``narrow_max`` only while no clusters arrive,
or disregard the crossings around the change, because the main domain loads
them within eight ``clk`` cycles of the update and a crossing in flight
can see old and new values.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First accepted transfer after release
   * - ``rst_n``
     - Four ``ring_clk`` cycles (400 ns), both clocks running
     - Clusters and ``raw_in`` from the second rising ``clk`` edge after the
       first edge at which ``rst_n`` is high. Ring updates from the second
       rising ``ring_clk`` edge after the first ``ring_clk`` edge at which
       ``rst_n`` is high
   * - ``ring_rst_n``
     - Four ``ring_clk`` cycles (400 ns), both clocks running
     - Ring shifts and updates from the second rising ``ring_clk`` edge after
       the first edge at which ``ring_rst_n`` is high

At power-up you must apply both resets. A main reset alone keeps the table
contents and the ring, and a ring reset alone lets a running command complete.
The status reads ``fresh`` 0 at the first update after any reset (interface
specification, section Resets).

What was run
------------

The views and the figures you integrate against come from the release run.
The partition's part of it ran at commit ``e27422a``; the top's has not run
yet, because no top has passed sign-off (the latest, top-29, fails it). The release run is one ``make signoff`` from a clean checkout
that both levels pass, followed by ``make clock-table``, ``make budgets-table``
and ``make handoff`` on its databases. The last column gives the latest figure
that exists, with the run that made it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
     - Latest
   * - Partition sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS spr_pair``, 28 checks, and 29 with the release bars
       (``signoff run --release``), on pair-12's databases at commit
       ``e27422a``
     - the same
   * - Top sign-off
     - ``SIGNOFF PASS``
     - not run yet
     - ``SIGNOFF FAIL spr_top``: DRC clean, its pending row then empty;
       routing, antennas, LVS, timing, clocks and electrical open (top-29,
       commit ``4a5541e``)
   * - Top setup and hold at ss_100C_1v60, window paths estimated
     - 0 ns
     - not run yet
     - setup -0.938 ns, hold -0.088 ns (top-29's sign-off run)
   * - ``clk`` insertion and skew at ss_100C_1v60
     - 6.0 ns, 0.7 ns
     - not run yet
     - 6.47 ns and 1.10 ns, flat through the partitions (top-29,
       ``scripts/clock_arrival.sh``)
   * - Top static IR drop, estimate
     - 2%
     - not run yet
     - passes in top-29's sign-off run; 0.69% on VDD and 1.22% on
       VSS in top-27
   * - Model against flat timing at every port
     - 0.1 ns
     - not run yet
     - 80 port sides over at ss_100C_1v60, most of them ring and scan ports,
       and 1 at ff_n40C_1v95 (development run of the hand-off on top-11)

What has not been run:

- No top has passed sign-off, so no release run exists and ``make handoff``
  has not written ``build/handoff/``. The hand-off has run only as a
  development run at commit ``2270393`` with uncommitted changes, on the
  databases of top-11 and pair-11. Its views in ``build/handoff_dev/run/`` are
  not for integration.
- The 4140 x 2430 um floorplan, its pin placement and the designed clock
  trunk have been through sign-off runs (top-27, top-28, top-29), none
  passed.
- The Clock arrival page and the section Flat timing of the Partition port
  budgets page have not been generated from a release run.
- No chip-level check of any kind has been run against the block, in
  particular no timing of the block in the chip and no IR drop of your grid.
