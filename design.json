{
  "top": "kfdp_top",
  "files": [
    "rtl/kfdp_pkg.sv",
    "rtl/kfdp_clock_gate.sv",
    "rtl/kfdp_coef.sv",
    "rtl/kfdp_coef_bcast.sv",
    "rtl/kfdp_coef_cache.sv",
    "rtl/kfdp_feeder.sv",
    "rtl/kfdp_feeder_input.sv",
    "rtl/kfdp_feeder_lane.sv",
    "rtl/kfdp_feeder_output.sv",
    "rtl/kfdp_feeder_packet.sv",
    "rtl/kfdp_regport.sv",
    "rtl/kfdp_regs.sv",
    "rtl/kfdp_sram_256x128.sv",
    "rtl/kfdp_sram_256x64.sv",
    "rtl/kfdp_stall.sv",
    "rtl/kfdp_stall_copy.sv",
    "rtl/kfdp_stall_credit.sv",
    "rtl/kfdp_stall_seq.sv",
    "rtl/kfdp_sync.sv",
    "rtl/kfdp_tile.sv",
    "rtl/kfdp_tile_broadcast.sv",
    "rtl/kfdp_tile_delay.sv",
    "rtl/kfdp_tile_multiplier.sv",
    "rtl/kfdp_tile_pool.sv",
    "rtl/kfdp_tile_round.sv",
    "rtl/kfdp_tile_update.sv",
    "rtl/kfdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kfdp_tb",
    "files": [
      "tb/kfdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3 +case=tables",
      "+test=fullwidth",
      "+test=edges",
      "+test=layered",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=transfers +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kfdp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "kfdp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kfdp_top/config.mk",
    "sdc": [
      "flow/constraints/kfdp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interior_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
