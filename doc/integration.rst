Integration notes
=================

Procida-SPR sits on the trigger path between the front-end aggregation
block (west) and the output-link block (east), with the raw-readout bus
passing from south to north through two of its flops. This page gives what
you need to connect and start it. The behaviour at the ports is specified in
the interface specification (``doc/interface.rst``), and the budgets below
are the specification's limits.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Budget in functional mode
   * - ``clu_slot``, ``clu_first``
     - west
     - input 5.0 ns
   * - ``spt_point``, ``spt_first``
     - east
     - output 6.5 ns
   * - ``raw_in``
     - south
     - input 6.0 ns
   * - ``raw_out``
     - north
     - output 6.0 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - west
     - 45 ns on ``ring_clk``, in both modes
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, scan ports
     - west
     -

Budgets count from the mean clock arrival at the block's registers. Every
input is taken as driven by ``sky130_fd_sc_hd__buf_4`` and every output as
loaded with 15 fF. In scan shift mode ``clk`` runs at 25 MHz and every port
except the ring's takes 10 ns.

Start-up
--------

1. Run ``clk`` and ``ring_clk``, and hold ``rst_n`` and ``ring_rst_n`` low
   for at least four ``ring_clk`` cycles.
2. Release both resets. Clusters are accepted from the second ``clk`` edge
   after ``rst_n`` is seen high.
3. Fill each pair's window table through the ring (operation ``fill``, one
   word for all 512 addresses in 1024 cycles), then write the words that
   differ one by one. The tables are not reset and are unknown at power-up.
4. Send an update with ``enable`` set in every pair that should report
   points, and with ``margin`` and ``narrow_max`` as the module needs.
5. Poll the status with ``nop`` updates at least four ``ring_clk`` cycles
   apart. ``busy`` clears when the last table command has finished.

Hand-off state
--------------

Both levels are built to GDS by ``make signoff`` (runs pair-8 and top-8 in
``runs/runs.rst``), and neither is signed off. The partition's GDS, LEF,
netlist, SPEF and its Liberty views (one corner per session) lie under
``build/spr_pair`` and ``build/spr_pair/views``; it misses the slew limit on
94 pins and the clock slew limit by 2 ps. The top's GDS, netlist and SPEF
lie under ``build/spr_top``, from a first pass whose global route still
overflows: it has 384,227 detailed-route violations and misses setup by
5.7 ns, so it is no hand-off view, and its scan outputs follow the chains in
functional operation instead of staying low (the placement now gates them
with ``scan_en``, which is not yet in a routed top). ``signoff/pending`` lists every
open item with its figure. The memory's timing comes from its typical-only
view with a 10% derate, so every figure that rests on it is an estimate.
