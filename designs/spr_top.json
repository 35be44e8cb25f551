{
  "top": "spr_top",
  "files": [
    "rtl/spr_pkg.sv",
    "rtl/spr_clock_gate.sv",
    "rtl/spr_sync.sv",
    "rtl/spr_pair.sv",
    "rtl/spr_pair_nearest.sv",
    "rtl/spr_pair_rank.sv",
    "rtl/spr_pair_resolver.sv",
    "rtl/spr_pair_ring.sv",
    "rtl/spr_pair_score.sv",
    "rtl/spr_pair_settle.sv",
    "rtl/spr_pair_sort.sv",
    "rtl/spr_pair_status.sv",
    "rtl/spr_reset_sync.sv",
    "rtl/spr_table_ram.sv",
    "rtl/spr_counter.sv",
    "rtl/spr_merger.sv",
    "rtl/spr_passthrough.sv",
    "rtl/spr_port_in.sv",
    "rtl/spr_ring_control.sv",
    "rtl/spr_ring_head.sv",
    "rtl/spr_ring_status.sv",
    "rtl/spr_router_list.sv",
    "rtl/spr_slot_compact.sv",
    "rtl/spr_snapshot.sv",
    "rtl/spr_table_engine.sv",
    "rtl/spr_table_port.sv",
    "rtl/spr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spr_tb",
    "files": [
      "tb/spr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=pairing",
      "+test=tables",
      "+test=config",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=ring_reset",
      "+test=reset_handshake",
      "+test=reset_start",
      "+test=cut_short"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "spr_pair"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spr_top/config.mk",
    "sdc": [
      "sdc/spr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
