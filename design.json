{
  "top": "crenel_lcr",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tile_regfile.v",
    "rtl/tile_lane.v",
    "rtl/tile_window.v",
    "rtl/tile_dump.v",
    "rtl/tile_ctrl.v",
    "rtl/lcr_tile.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_512x64.v",
    "rtl/sram_256x32.v",
    "rtl/trk_if.v",
    "rtl/feeder.v",
    "rtl/bcast.v",
    "rtl/energy.v",
    "rtl/search.v",
    "rtl/handover.v",
    "rtl/apb_if.v",
    "rtl/mbist.v",
    "rtl/control_regs.v",
    "rtl/crenel_lcr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crenel_lcr_tb",
    "files": [
      "tb/crenel_lcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=search",
      "+test=dwell",
      "+test=same_tile",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=errors +sram_256x32_stuck0=31",
      "+test=apb",
      "+test=bist",
      "+test=decision",
      "+test=stale_table",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lcr_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crenel_lcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kchips_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
