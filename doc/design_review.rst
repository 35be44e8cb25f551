Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. The table keeps every fault that was
shown with a failing case, the fix that the plan and the interface
specification now carry, and the test or run that covers it. Bench runs are
named by their plusargs (``test=boundary`` is the run started with
``+test=boundary``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``margin`` 16, stereo at 515 reaches pairs 0 and 1. Axial at 509
       wins it in pair 0 and axial at 520 wins it in pair 1, so two space
       points rest on one stereo cluster and one of them is a ghost.
     - high
     - Every point carries its stereo slot number. The merger settles two
       points of neighbouring pairs with the same slot by score, ties to the
       lower pair, and counts the dropped one.
     - ``test=boundary`` at each of the three boundaries
   * - R2
     - A ring reset alone clears the request toggle, so the main domain sees
       a change and loads reset-valued held data. A main reset alone clears
       the last-seen copy and replays the last update.
     - high
     - Each side receives the other side's reset through its own
       synchronizer. The toggle synchronizer and the last-seen copy take no
       reset, and no action is taken while either reset is seen. An update
       made during a main reset is dropped.
     - ``test=reset_sweep``, ``test=reset_alone``
   * - R3
     - The memory Liberty has only falling-edge arcs on the read data, so the
       hold of the window registers against the next rising edge is never
       timed. A memory clocked 0.5 ns before its window registers passes
       sign-off and samples wrong windows.
     - high
     - The flow's run-time copy of the memory Liberty adds a rising-edge
       minimum arc of 0 ns (an estimate). The top tree reaches each memory
       clock pin 0 to 0.5 ns after the window registers it feeds.
     - Hold at the fast corner in sign-off and flat timing, and the
       memory margin that ``scripts/clock_arrival.sh`` reports for every
       memory clock pin against the registers its read data reaches
   * - R4
     - In ``shift`` a 40 ns ``ring_clk`` cannot carry the ring ports' 45 ns
       budgets.
     - high
     - ``ring_clk`` keeps 100 ns in ``shift``.
     - Sign-off timing in mode ``shift``
   * - R5
     - With 70 um channels the worst vertical cut through the partition row
       needs about 120% of the usable tracks.
     - high
     - Memory-to-partition channels of 120 um, die 3400 x 1850 um. The
       first global route still overflowed (run top-2), so each partition's
       buses are split between its two edges. With 180 um channels on a
       die of 3500 x 2050 um the cut beside ``u_pair0`` still used 99% of
       its derated tracks (run top-7), so the channels are now 300 um on a
       die of 3500 x 2300 um, with met4 straps at 55.2 um. Most of what
       still overflowed lay over the partitions, where nets crossed the
       row on met5 alone, so the die is now 4400 um wide and the router and
       the merger sit at its ends.
     - Global route of runs top-2 to top-9 (``runs/runs.rst``). With 300 um
       channels the placement judge read 38,254 overflow against 75,962
       (run top-8), and 12,981 on the 4400 um die (run top-9, trial f1);
       the main run's global route overflows by 14,745, mostly where the
       merger's and the table ports' nets still cross the partition row,
       and the item stays open.
   * - S1
     - A ring reset falls just before the main domain samples the held data
       of a table write of word 5. If the held data were reset, some bits
       would be sampled cleared, and an asynchronously asserted block would
       reach some flops and not others, so a corrupted write could hit
       another word.
     - high
     - The held configuration takes no reset. Each reset copy used in the
       other domain is synchronized on both edges, and the toggle
       synchronizer has one stage more than the reset copy, so the block
       always arrives first.
     - ``test=reset_sweep``
   * - S2
     - A write arrives while a fill runs. Interleaving lets the fill
       overwrite it, replacing leaves the fill incomplete, and ignoring it
       silently loses it.
     - medium
     - A table command during a running command is ignored and sets the
       sticky status bit ``dropped``. Status bit ``busy`` and operation
       ``nop`` let you poll.
     - ``test=tables``
   * - S3
     - Axial at 100 with window [0, 10] has stereo index 0 at 107 and index 1
       at 103, both with score 4. Ranking by index and a stable ranking of
       the nearest-first list pick different offsets. The partition's output
       order of equal scores is also open, though the merger's tie rule
       needs the axial index.
     - medium
     - Equal candidate scores rank by the lower stereo index. A partition
       orders its points by score and equal scores by axial index, which the
       merger keeps.
     - ``test=pairing``
   * - S4
     - After a main reset, if the request toggle happens to be 0, the
       acknowledge (reset to 0) equals it, and the next update would load
       the cleared snapshot with ``fresh`` set.
     - low
     - An armed flag on the ring side, set by every accepted update and
       cleared by either reset, also qualifies the snapshot.
     - ``test=reset_alone``
   * - S5
     - A write crossing writes copy B in its first cycle and copy A in its
       second, so in the first cycle a lane reading copy B could see the new
       word while lanes reading copy A see the old one.
     - medium
     - Every read of the written word during its write crossing takes the
       forwarding register, so a crossing sees each word entirely old or
       entirely new.
     - ``test=tables``
   * - S6
     - Three updates on consecutive ``ring_clk`` edges. The acknowledge of
       the first equals the request toggle again at the third, so the third
       loads a snapshot with ``fresh`` set although the main domain has not
       yet taken the snapshot of the second.
     - medium
     - The ring domain counts the cycles since the last accepted update and
       takes the snapshot only four or more cycles later.
     - ``test=boundary``
   * - S7
     - A main reset falls between the two cycles of a write crossing. Copy B
       holds the new word and copy A the old one, and from then on the lanes
       that read copy A see another window than the lanes that read copy B.
     - high
     - The memory port registers and the pending copy-A write take no
       reset, so a write crossing that has begun writes both copies.
     - ``test=reset_sweep``

Rows R1 to R5 come from the review of the plan. Rows S1 to S5 were found in
a second reading of the plan and while the interface specification was
written, and rows S6 and S7 by the first bench runs on the RTL.
