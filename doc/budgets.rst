Partition port budgets
======================

The pairing partition is hardened once and placed four times, so each of its
port budgets must hold for the copy that lies farthest from the logic at the
other end. This page gives the budgets that ``sdc/spr_pair.sdc`` sets and
shows how you get them from the top floorplan. The top constraints are in
``sdc/spr_top.sdc`` and take their figures from the specification's limits.

Every budget counts from the mean clock arrival at the partition's registers,
as the sign-off command measures it (``at_mean_arrival``). An input delay is
the time after that mean at which the data reaches the partition pin. An
output delay is the time that the logic outside needs after the pin, before
the next capturing edge.

Budgets
-------

Functional mode runs ``clk`` at 12.5 ns with 0.4 ns of setup uncertainty.
Shift mode runs it at 40 ns. ``ring_clk`` runs at 100 ns with 3 ns of setup
uncertainty in both modes.

=============================================  ============  ==========  ==========  ========  ==========
Ports                                          Clock         Edge        Max (ns)    Min (ns)  Shift (ns)
=============================================  ============  ==========  ==========  ========  ==========
``lane_axial``, ``lane_group``, ``stereo``     ``clk``       rise        in 5.0      in 0.1    in 5.0
``cfg_load``, ``count_clear``, ``rst_n``       ``clk``       rise        in 5.0      in 0.1    in 5.0
``window``                                     ``clk``       fall, rise  in 4.0      in 0.1    in 4.0
``point``                                      ``clk``       rise        out 7.5     out 0.0   out 7.5
``ring_in``, ``ring_shift``, ``ring_load``     ``ring_clk``  rise        in 50.0     in 0.1    in 50.0
``ring_capture``, ``ring_rst_n``               ``ring_clk``  rise        in 50.0     in 0.1    in 50.0
``ring_out``                                   ``ring_clk``  rise        out 50.0    out 0.0   out 50.0
``scan_en``, ``scan_in[4:0]``                  ``clk``       rise        in 9.0      in 0.1    in 14.0
``scan_in[5]``                                 ``ring_clk``  rise        in 9.0      in 0.1    in 14.0
``scan_out[4:0]``                              ``clk``       rise        out 10.5    out 0.0   out 14.5
``scan_out[5]``                                ``ring_clk``  rise        out 10.5    out 0.0   out 14.5
=============================================  ============  ==========  ==========  ========  ==========

The window's maximum delay counts from the falling edge and its minimum from
the rising edge. The shift column gives the maximum in shift mode, where the
minimum stays the same.

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
15 fF, as at the top ports. The timing views are written without the driver,
because ``write_timing_model`` would otherwise count it into every arc, and
the top supplies its own drivers.

Geometry
--------

The figures below use the partition as synthesized at full size and sized for
50% utilization as placed, 561.7 x 843.2 um, in place of the plan's
485 x 716 um. The partitions then stand 601.7 um apart, and the row runs from
x = 700 to 3066.6 um. The larger die makes every distance longer, so the
budgets also hold for the plan's die.

================================  ===============================================
Object                            Position used
================================  ===============================================
Router, table engine and ring     east edge at x = 650 um, at the row's mid-height
Merger input registers            x = 3167 um, at the row's mid-height
Partition pins, north and south   422 um above and below the row's mid-height
Top scan ports                    west edge, at most 500 um from the row's mid-height
SRAM rows                         beyond a 120 um channel from the partition row
================================  ===============================================

Wire delay
----------

Long top-level wires are repeated, so you can take a fixed delay per
millimetre. An OpenSTA run on a chain of ``sky130_fd_sc_hd__buf_8`` at
ss_100C_1v60, each stage loaded by 500 um of met3 (0.215 fF/um), gave
0.437 ns a stage, and 0.327 ns a stage for 300 um. The derivation uses
0.9 ns/mm, and 0.95 ns/mm with the 5% late derate. Wire resistance adds under
5 ps a stage at these lengths. These are estimates until the top's flat timing
replaces them.

Inputs from the router
----------------------

The router's lane registers launch the lanes and the stereo list, and the ring
crossing next to it launches ``cfg_load``, ``count_clear`` and the timed
``rst_n``. The farthest pin of each copy is the east end of its north edge.

===========  ===================  ==========  ===============
Copy         Farthest pin (mm)    Wire (ns)   Top needs (ns)
===========  ===================  ==========  ===============
``u_pair0``  1.03                 0.98        2.13
``u_pair1``  1.64                 1.56        2.71
``u_pair2``  2.24                 2.13        3.28
``u_pair3``  2.84                 2.70        3.85
===========  ===================  ==========  ===============

The top needs 0.7 ns for the clock skew limit, because its launching register
can be clocked that much later than the partition's mean, plus 0.45 ns of
clock-to-output at the slow corner, plus the wire. The budget of 5.0 ns leaves
you 1.15 ns at ``u_pair3`` for detours around the SRAM rows. The partition
then has 12.5 - 5.0 - 0.4 = 7.1 ns from the pin to its input registers, which
need about 1 ns.

Window words
------------

The SRAM drives its read data after the falling edge, and the window registers
take it at the next rising edge, so this budget counts from the falling edge.
The worst lane is lane 2 in group-0 cycles, read from port 0 of copy A.
Copy A is mirrored, so its port 0 faces the north die edge, while lane 2
enters the partition on its south edge. Its data goes round the memory,
down a channel between partitions or past the row's end, and across the
south channel. In the 4140 x 2430 um floorplan this is 2.1 to 2.5 mm (the
north channel is 356 um and the south one 335 um), and the two outer
copies, which stand about 220 um off their memories, have the longest
paths.

============================================  ==========
Part of the path                              Delay (ns)
============================================  ==========
SRAM clock later than the window registers    0.5
SRAM clock to read data, with the 10% derate  0.58
Wire, about 2.5 mm                            2.38
Forwarding multiplexer at the top             0.4
Total after the falling edge                  3.86
============================================  ==========

The budget of 4.0 ns leaves the top only 0.14 ns on this path, so the flat
timing of the final layout decides it (the window rows of the generated
table in the flat timing section, marked as estimates). The geometry above
is that of the first plan; this path was derived again for the floorplan
along the data flow. An earlier version of this table named lane 2 from
copy B at 1.7 mm and 3.1 ns. The partition then has
6.25 - 4.0 - 0.4 = 1.85 ns from the pin to its window registers, so those
registers must sit near the north and south edges.

The read data is held only until the next rising edge, so the minimum delay
counts from that edge. It holds because the SRAM clock reaches the macro no
earlier than the window registers, and because the run-time SRAM view adds a
rising-edge minimum arc of 0 ns (an estimate).

Space points to the merger
--------------------------

The partition registers ``point`` at its outputs. The merger settles boundary
duplicates on the way into its input registers. The farthest pin of each copy
is the west end of its south edge.

===========  ===================  ==========  ===============
Copy         Farthest pin (mm)    Wire (ns)   Top needs (ns)
===========  ===================  ==========  ===============
``u_pair0``  2.89                 2.75        5.45
``u_pair1``  2.29                 2.18        4.88
``u_pair2``  1.69                 1.60        4.30
``u_pair3``  1.08                 1.03        3.73
===========  ===================  ==========  ===============

The top needs the wire, about 1.7 ns for the duplicate check (a 5-bit slot
compare, an 8-bit score compare and a select), 0.3 ns of setup and 0.7 ns for
the skew limit. The output delay of 7.5 ns leaves you 2.05 ns at ``u_pair0``.
The partition has 12.5 - 0.4 - 7.5 = 4.6 ns from its clock to the pin, against
about 1.5 ns of clock-to-output, wire and port buffer.

Ring
----

The ring hops from one copy's ``ring_out`` across a 40 um channel to the next
copy's ``ring_in``. For a chain of budgets to close, the input and output
delays must add up to at least the period less the uncertainty, plus the hop:
50 + 50 = 100 >= 97 + 0.04. Each copy then has 47 ns for its own side of a
hop, and the real paths are under 2 ns. The hops to the top's head and status
segments are up to 2.9 mm long, which adds 2.8 ns to 47 ns, still well inside
the 97 ns that the top's capturing register allows.

Scan ports
----------

The scan ports pass through the top to its west edge, where the specification
gives them 5.0 ns in and 6.5 ns out in functional mode, and 10 ns in shift
mode. The partition's budget adds the wire to the farthest copy and the skew
limit.

==============================  ========================  =========  ================  ==========
Ports                           Farthest copy and pin     Wire (ns)  Functional (ns)   Shift (ns)
==============================  ========================  =========  ================  ==========
``scan_en``, ``scan_in``        ``u_pair3``, west edge    2.86       in 9.0            in 14.0
``scan_out``                    ``u_pair3``, east edge    3.39       out 10.5          out 14.5
==============================  ========================  =========  ================  ==========

The inputs need 5.0 + 2.86 + 0.7 = 8.56 ns in functional mode and
10 + 2.86 + 0.7 = 13.56 ns in shift mode. The outputs need 6.5 + 3.39 + 0.7 =
10.59 ns and 10 + 3.39 + 0.7 = 14.09 ns. The budgets round these to the
figures in the table, and the 0.09 ns that the functional output budget gives
away comes out of the skew allowance.

Functional mode leaves the partition 12.5 - 0.4 - 10.5 = 1.6 ns from the last
flop of a chain to ``scan_out``, which is why chains end at the east edge. The
``scan_en`` tree inside the partition has 12.5 - 0.4 - 9.0 = 3.1 ns. Sign-off
holds ``scan_en`` constant in both modes, so only the flow, which leaves it
free, times that tree at the functional period.

Hold
----

Every minimum input delay is 0.1 ns and every minimum output delay 0 ns, as at
the top ports. The partition closes hold against these figures. Where the top's
tree clocks a launching register earlier than the partition's mean by more than
its clock-to-output and wire, the top repairs the difference, because its flow
times the partition through the views, which carry each pin's hold requirement.

Crossings
---------

Configuration words cross from ``ring_clk`` to ``clk``, and counter snapshots
back, as held data qualified at the top. Each crossing is bounded to 12.5 ns
by ``set_max_delay -ignore_clock_latency``, and its hold check is cut. The same
bound holds in shift mode, where the synchronizers take two 40 ns cycles.

Flat timing
-----------

.. begin generated flat budgets (scripts/port_budgets.py); do not edit

``make budgets-table`` fills this section with every copy's budgets against
the flat timing of the final databases. It holds no figures yet.

.. end generated flat budgets

What was not run
----------------

No top-level flat timing confirms these budgets until the section above is
generated from a release run. The wire figures come from
the buffer chain above, not from a routed top, and the SRAM figures rest on its
typical-only view, so every SRAM path figure here is an estimate.
