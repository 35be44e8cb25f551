Procida-SPR interface specification
====================================

Procida-SPR receives the clusters of one strip module, pairs each axial
cluster with a stereo cluster that a track from the luminous region could
have produced, and sends the best twelve space points of each bunch crossing
to the output-link block. This document states what you see at the ports and
in the configuration ring, fully enough to verify the block from. The
reference model in ``model/spr_model.py`` computes the same results crossing
by crossing, and the testbench checks the design against it.

The main clock ``clk`` runs at 80 MHz, twice the crossing rate, so a crossing
takes exactly two cycles. There is no backpressure anywhere.

Ports
-----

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
     - Main clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     -
     - Main reset, active low, asynchronous assertion
   * - ``clu_slot``
     - in
     - 256
     - ``clk``
     - Sixteen cluster slots, slot ``i`` at bits ``16*i+15:16*i``
   * - ``clu_first``
     - in
     - 1
     - ``clk``
     - High in the first cycle of each crossing
   * - ``spt_point``
     - out
     - 120
     - ``clk``
     - Six space points, point ``j`` at bits ``20*j+19:20*j``
   * - ``spt_first``
     - out
     - 1
     - ``clk``
     - High in the first of the two output cycles of a crossing
   * - ``raw_in``
     - in
     - 72
     - ``clk``
     - Raw readout from the L1 buffer
   * - ``raw_out``
     - out
     - 72
     - ``clk``
     - ``raw_in`` delayed by exactly two cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 ns or longer, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous assertion
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - Ring data in
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - Shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - Load the configuration and start the command in the ring
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - Ring data out
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, low in functional operation
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs, low in functional operation

Every output is driven from a register. You must hold ``scan_en`` and
``test_mode`` low for everything in this document except the test section.
The timing rules of this document hold with ``clk`` at 12.5 ns.

Data formats
------------

A cluster slot is 16 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - valid
     - The slot holds a cluster
   * - 14
     - layer
     - 0 for axial, 1 for stereo
   * - 13:11
     - width
     - Cluster width in strips minus one
   * - 10:0
     - position
     - Half-strip position, 0 to 2047

Position bits 10:9 give the segment (0 to 3), and bits 8:0 the local
position inside the segment. A slot with valid low is ignored whatever its
other bits hold.

A space point is 20 bits. An empty point is all zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19
     - valid
     - The point holds a pair
   * - 18:8
     - position
     - Half-strip position of the axial cluster
   * - 7:0
     - offset
     - Stereo position minus axial position in half-strips, two's complement

A window word is 32 bits of signed half-strip offsets.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - narrow low
   * - 15:8
     - narrow high
   * - 23:16
     - wide low
   * - 31:24
     - wide high

Word ``w`` of the table of pair ``p`` serves the axial positions
``512*p + w``.

Crossing timing
---------------

Cycle 0 is the cycle in which the first half of a crossing is at
``clu_slot`` with ``clu_first`` high. Its second half follows in cycle 1.
The slot number of a cluster is its slot index ``i`` in cycle 0 and
``16 + i`` in cycle 1, so a crossing has slots 0 to 31.

The block keeps a crossing phase that alternates every cycle. A cycle with
``clu_first`` high is always a first half. A cycle with ``clu_first`` low is a
second half if the cycle before was a first half, and a first half
otherwise. The first accepted cycle after a main reset is a first half. You
should drive ``clu_first`` high in every other cycle.

The best six space points of the crossing appear at ``spt_point`` in cycle 16
with ``spt_first`` high, and the next six in cycle 17 with ``spt_first`` low.
So the latency is 17 cycles from the first cluster of a crossing to its last
space point, and one crossing is accepted every two cycles. ``spt_first`` is
high in every cycle that is 16 cycles after a first half, whether or not the
crossing held clusters. A first half that the next cycle's ``clu_first`` cuts
short gives ``spt_first`` 16 cycles later but no points, and its clusters are
not counted.

The raw readout passes through two registers: ``raw_out`` in cycle
``t + 2`` equals ``raw_in`` in cycle ``t``.

Pairing function
----------------

The result of a crossing is a function of its 32 slots, the configuration
registers and the window tables alone. No state carries from one crossing to
the next, apart from the counters.

Routing to partitions
~~~~~~~~~~~~~~~~~~~~~

The block has four pairing partitions, one for each 256-strip segment. The
router takes the valid slots in slot order, 0 to 31.

- An axial cluster goes to the partition of its segment.
- A stereo cluster goes to the partition of its segment. It also goes to the
  partition below when the segment is above 0 and the local position is less
  than ``margin``, and to the partition above when the segment is below 3 and
  ``511`` minus the local position is less than ``margin``.

Each partition keeps the first six axial clusters and the first eight
stereo clusters that reach it, in slot order, and counts the rest as
overflow (axial and stereo apart). The axial index of a kept axial cluster is
its place in that list (0 to 5), and the stereo index of a kept stereo
cluster its place in the stereo list (0 to 7). Because ``margin`` is at most
63, a stereo cluster reaches at most two partitions.

Nearest stereo clusters
~~~~~~~~~~~~~~~~~~~~~~~

For each kept axial cluster ``a`` at position ``x``, the partition takes the
``NEAREST`` kept stereo clusters closest to it, by the distance
``|y - x|`` where ``y`` is the stereo position. Equal distances go to the
lower stereo index. If fewer than ``NEAREST`` stereo clusters are kept, all of
them are taken. ``NEAREST`` is 4 in this design (package ``spr_pkg``).

Window and score
~~~~~~~~~~~~~~~~

The window word is read at address ``x`` bits 8:0 of the partition's table.
The narrow bounds apply when the axial cluster's width field (strips minus
one) is at most ``narrow_max``, and the wide bounds otherwise. A candidate
with offset ``d = y - x`` is inside the window when ``low <= d <= high``, with
``low`` and ``high`` taken as signed 8-bit numbers. Its score is
``|2*d - low - high|``, and a lower score is better. An inside candidate
therefore has ``-128 <= d <= 127`` and a score of at most 255. A window with
``low > high`` holds no candidate. Candidates outside the window take no
further part.

Ranking
~~~~~~~

The inside candidates of each axial cluster are ranked by score, and equal
scores by the lower stereo index. The best candidate is rank 0.

Conflict resolution
~~~~~~~~~~~~~~~~~~~

The partition settles the claims of its (at most six) axial clusters on
stereo clusters in two rounds.

1. Every axial cluster that has an inside candidate claims its rank-0
   candidate. A stereo cluster with one claimant goes to it. A stereo
   cluster with several claimants goes to the claim with the lowest score,
   and equal scores to the lower axial index.
2. Every axial cluster that lost in round 1 claims its best-ranked candidate
   whose stereo cluster was not won in round 1. The claims are settled by
   the same rule among the round-2 claimants.

An axial cluster that has won in either round gives one space point:
its position, the offset ``d`` and the score of the won candidate, and the
slot number of the stereo cluster. A kept axial cluster that has not won
after two rounds (including one with no inside candidate) gives no point and
is counted as unpaired. A partition gives at most six points, ordered by
score and equal scores by axial index.

A partition whose ``enable`` register is 0 gives no points and counts
nothing as unpaired.

Boundary duplicates
~~~~~~~~~~~~~~~~~~~

A stereo cluster copied across a boundary can be won in both neighbouring
partitions. When a point of partition ``p`` and a point of partition
``p + 1`` carry the same stereo slot number, only one stays: the lower score,
and on equal scores the point of partition ``p``. The other is dropped and
counted as a duplicate. There is no further round, so the axial cluster of
the dropped point gives no point in this crossing.

Merging
~~~~~~~

The remaining points of all four partitions are ordered by score, equal
scores by the lower partition, and then by the partition's own order. The
first twelve leave the block: ranks 0 to 5 in cycle 16 at points 0 to 5, and
ranks 6 to 11 in cycle 17 at points 0 to 5. Unused points are all zero. The
score itself does not leave the block.

Window tables
-------------

Each partition has its own table of 512 words, held in two identical copies
(``u_table_a<p>`` and ``u_table_b<p>``, each a
``sky130_sram_2kbyte_1rw1r_32x512_8``). The tables are not reset, so after
power-up you must write or fill every word that traffic will read before you
trust the space points.

The table command in the ring writes one word to the selected pairs, or
fills all 512 words of the selected pairs with one word. Both copies of a
pair are written in the two cycles of the write crossing.

- A command executes in whole crossings. A write takes one crossing. A fill
  takes 512 consecutive crossings (1024 cycles), word 0 first and word 511
  last. The first crossing follows the ring update within eight clk
  cycles.
- During the crossing that writes word ``w`` of a pair, every read of word
  ``w`` of that pair returns the new word. Crossings before it read the old
  word and crossings after it the new word. So each crossing sees a table in
  which every word is either entirely old or entirely new, and a crossing
  never sees a mixture of the copies, unless ``scan_en`` or ``test_mode``
  changed during a write crossing (below).
- A command is running from the update that started it until the crossing of
  its last word has passed. The status bit ``busy`` shows this.
- A table command (write or fill) that arrives while a command is running is
  ignored and sets the sticky status bit ``dropped``. The configuration
  fields of the same update are still loaded.
- Operation ``nop`` starts nothing, so you can send updates to read status or
  change the configuration while a fill runs.
- While ``scan_en`` or ``test_mode`` is high the memories are neither read nor
  written. Either may rise or fall while a command runs. The command still
  counts through its words, which are lost, and the word whose write
  crossing meets the change can be new in one copy and old in the other.
  Run the command again before you trust the space points.

Configuration ring
------------------

The ring is one shift register of 281 bits on ``ring_clk``, which runs
through the top's head segment, the four partitions and the top's status
segment. Call it ``R[280:0]``. ``ring_out`` shows ``R[0]``.

- At a rising edge of ``ring_clk`` with ``ring_shift`` high, ``R`` becomes
  ``{ring_in, R[280:1]}``. To load a vector ``V``, shift in ``V[0]`` first and
  ``V[280]`` last. The bits that leave at ``ring_out`` meanwhile are the old
  ``R[0]``, ``R[1]`` and so on.
- At a rising edge with ``ring_update`` high and ``ring_shift`` low, an update
  takes place: the configuration fields of ``R`` are copied into the held
  configuration, the main domain loads them and starts the table command, and
  the status fields of ``R`` are loaded with the status snapshot that the
  previous update asked for. Every update also asks for a new snapshot.
- With both ``ring_shift`` and ``ring_update`` high, the ring shifts and no
  update takes place.
- ``ring_clk`` may stop, low, between updates, but must run during either
  reset.

Ring map
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of R
     - Segment
     - Field
     - Kind
   * - 280:275
     - head
     - ``margin`` (6 bits), boundary copy distance in half-strips
     - configuration
   * - 274
     - head
     - ``clear``: clear the counters and ``dropped`` after the snapshot
     - configuration
   * - 273:242
     - head
     - ``data``, window word for the command
     - configuration
   * - 241:233
     - head
     - ``address``, word for a write
     - configuration
   * - 232:229
     - head
     - ``pairs``, bit ``p`` selects the table of pair ``p``
     - configuration
   * - 228:227
     - head
     - ``op``: 0 nop, 1 write, 2 fill, 3 nop
     - configuration
   * - ``226-20p``
     - pair ``p``
     - ``enable``
     - configuration
   * - ``225-20p : 223-20p``
     - pair ``p``
     - ``narrow_max`` (3 bits)
     - configuration
   * - ``222-20p : 207-20p``
     - pair ``p``
     - unpaired axial clusters of pair ``p``
     - status
   * - ``83+16p+15 : 83+16p``
     - status
     - stereo overflow of pair ``p``
     - status
   * - ``19+16p+15 : 19+16p``
     - status
     - axial overflow of pair ``p``
     - status
   * - 18:3
     - status
     - boundary duplicates dropped
     - status
   * - 2
     - status
     - ``dropped``, a table command was ignored
     - status
   * - 1
     - status
     - ``busy``, a table command was running
     - status
   * - 0
     - status
     - ``fresh``, the status fields hold a snapshot
     - status

Pair 0's segment is ``R[226:207]``, pair 1's ``R[206:187]``, pair 2's
``R[186:167]`` and pair 3's ``R[166:147]``.

The configuration registers after a main reset are ``margin`` 0, ``enable`` 0
and ``narrow_max`` 0 in every pair.

Status
~~~~~~

Every update asks for a snapshot of the status. The main domain takes it
when it loads the configuration of that update, from the state before the
update's own command starts: ``busy`` shows whether a command of an earlier
update was still running. The counters are taken before the crossing
results of that cycle are added. Each counter adds a crossing in its own
pipeline stage, by the end of the crossing's cycle 15, so one snapshot can
hold a crossing in some counters and not yet in others. When ``clear`` is
set, the counters and ``dropped`` are cleared right after the snapshot, and
the results of the cycle of the clear are not counted. A table command of
the clearing update that is dropped sets ``dropped`` again.

The next update loads the snapshot into the status fields of ``R``, with
``fresh`` set. If the snapshot is not ready, the status fields are loaded with
zeros and ``fresh`` reads 0. That is the case when the previous accepted update
came less than four ``ring_clk`` cycles before, and when the ring domain has
seen a reset of either domain since the previous accepted update. The
snapshot itself is not reset, so an update that the ring domain accepts in
the two ``ring_clk`` cycles after ``rst_n`` falls, before it sees the main
reset, can still load the snapshot of the previous update with ``fresh`` set.
So to read the
status you send one update, wait at least four ``ring_clk`` cycles, send a
second update and shift the ring out.

Counters count clusters or points, add the count of every crossing, and
stop at 65535.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - axial overflow of pair ``p``
     - Axial clusters beyond the sixth that reached pair ``p``
   * - stereo overflow of pair ``p``
     - Stereo clusters beyond the eighth that reached pair ``p``, copies
       included
   * - unpaired of pair ``p``
     - Kept axial clusters of an enabled pair that gave no point, before
       boundary settlement
   * - boundary duplicates
     - Points dropped by boundary settlement

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The main domain loads an update's configuration within eight ``clk``
cycles of the update edge. A crossing in flight at that moment can see the
old values in some stages and the new ones in others, so you should change
``margin``, ``enable`` or ``narrow_max`` only while no clusters arrive, or
disregard the crossings around the change.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
of its own clock. Each reset also reaches the other clock domain through a
synchronizer that delays both its assertion and its release, so that the
other domain never acts on a ring transfer while either side is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Main domain
     - Ring domain
   * - ``rst_n`` alone
     - Pipelines emptied, ``spt_point``, ``spt_first`` and ``raw_out`` low,
       configuration back to its reset values, counters, ``busy`` and
       ``dropped`` cleared, a running command stopped. Table contents and
       the status snapshot kept. A write crossing that has begun still
       writes both copies, so every word is old in both copies or new in
       both.
     - Shift register and held configuration kept. Updates ignored while the
       ring domain sees the main reset.
   * - ``ring_rst_n`` alone
     - Nothing changes. A running command completes, and no update is
       started or repeated.
     - Shift register cleared, so ``ring_out`` is low. Held configuration
       kept. An update made less than three ``clk`` cycles before
       ``ring_rst_n`` falls is either carried out whole or not at all, and an
       earlier one is carried out.
   * - both
     - As ``rst_n`` alone
     - As ``ring_rst_n`` alone

A port never accepts a transfer while the logic behind it is in reset.

- Clusters are accepted from the second rising ``clk`` edge after the first
  edge at which ``rst_n`` is high. Slots presented in earlier cycles are
  ignored, and ``raw_in`` likewise.
- Ring shifts and updates are accepted from the second rising ``ring_clk``
  edge after the first edge at which ``ring_rst_n`` is high.
- An update is also ignored while the ring domain sees the main reset,
  which lasts until the second rising ``ring_clk`` edge after the first edge
  at which ``rst_n`` is high. An update that the ring domain accepts while
  the main domain is still in reset is dropped by the main domain. It is
  never carried out later.
- The main domain ignores updates while it sees the ring reset, until the
  second rising ``clk`` edge after the first edge at which ``ring_rst_n`` is
  high.

Minimum lengths: hold ``rst_n`` low for at least four ``ring_clk`` cycles
(400 ns) and ``ring_rst_n`` low for at least four ``ring_clk`` cycles, with
both clocks running. At power-up apply both resets. The status reads
``fresh`` 0 at the first update after any reset.

Test
----

The block has full scan. ``scan_en`` high shifts every chain by one bit at
each clock edge and opens every clock gate. ``test_mode`` high bypasses the
reset synchronizers, so that ``rst_n`` and ``ring_rst_n`` act directly. The
32 chains are stitched in the layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Owner
   * - ``6p`` to ``6p+4``
     - ``clk``
     - partition ``p``
   * - ``6p+5``
     - ``ring_clk``
     - partition ``p``
   * - 24 to 30
     - ``clk``
     - top
   * - 31
     - ``ring_clk``
     - top

In scan shift mode ``clk`` runs at 25 MHz and ``ring_clk`` at 10 MHz. No chain
mixes clocks. The memories are not accessed while ``scan_en`` or
``test_mode`` is high.
