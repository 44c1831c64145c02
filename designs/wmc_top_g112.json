{
  "top": "wmc_top",
  "files": [
    "build/eco/src/rtl/wmc_pkg.sv",
    "build/eco/src/rtl/wmc_check_arm.sv",
    "build/eco/src/rtl/wmc_clock_gate.sv",
    "build/eco/src/rtl/wmc_compare_exchange.sv",
    "build/eco/src/rtl/wmc_sort.sv",
    "build/eco/src/rtl/wmc_beat_merge.sv",
    "build/eco/src/rtl/wmc_tile_input.sv",
    "build/eco/src/rtl/wmc_beat_buffer.sv",
    "build/eco/src/rtl/wmc_merge_compare.sv",
    "build/eco/src/rtl/wmc_merge_table.sv",
    "build/eco/src/rtl/wmc_issue_queue.sv",
    "build/eco/src/rtl/wmc_thread_table.sv",
    "build/eco/src/rtl/wmc_warp_slots.sv",
    "build/eco/src/rtl/wmc_reply_buffer.sv",
    "build/eco/src/rtl/wmc_scatter.sv",
    "build/eco/src/rtl/wmc_tile.sv",
    "build/eco/src/rtl/wmc_sync2.sv",
    "build/eco/src/rtl/wmc_reset_sync.sv",
    "build/eco/src/rtl/wmc_request_buffer.sv",
    "build/eco/src/rtl/wmc_arbiter.sv",
    "build/eco/src/rtl/wmc_credit_counter.sv",
    "build/eco/src/rtl/wmc_reply_fanout.sv",
    "build/eco/src/rtl/wmc_drain_counter.sv",
    "build/eco/src/rtl/wmc_event_counters.sv",
    "build/eco/src/rtl/wmc_register_port.sv",
    "build/eco/src/rtl/wmc_register_block.sv",
    "build/eco/src/rtl/wmc_spine.sv",
    "build/eco/src/rtl/wmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wmc_tb",
    "files": [
      "build/eco/src/tb/wmc_tb_pkg.sv",
      "build/eco/src/tb/wmc_sm_driver.sv",
      "build/eco/src/tb/wmc_cache_model.sv",
      "build/eco/src/tb/wmc_register_driver.sv",
      "build/eco/src/tb/wmc_scoreboard.sv",
      "build/eco/src/tb/wmc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=rates",
      "+test=hazards",
      "+test=registers",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/wmc_model.py",
  "macros": [
    "wmc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rules.mk",
    "sdc": [
      "constraints/wmc_top_g112.func.sdc"
    ]
  },
  "goal": {
    "figure": "warp_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
