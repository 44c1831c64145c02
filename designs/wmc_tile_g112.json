{
  "top": "wmc_tile",
  "files": [
    "rtl/wmc_pkg.sv",
    "rtl/wmc_check_arm.sv",
    "rtl/wmc_clock_gate.sv",
    "rtl/wmc_compare_exchange.sv",
    "rtl/wmc_sort.sv",
    "rtl/wmc_beat_merge.sv",
    "rtl/wmc_tile_input.sv",
    "rtl/wmc_beat_buffer.sv",
    "rtl/wmc_merge_compare.sv",
    "rtl/wmc_merge_table.sv",
    "rtl/wmc_issue_queue.sv",
    "rtl/wmc_thread_table.sv",
    "rtl/wmc_warp_slots.sv",
    "rtl/wmc_reply_buffer.sv",
    "rtl/wmc_scatter.sv",
    "rtl/wmc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wmc_tb",
    "files": [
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
      "build/eco/src/rtl/wmc_top.sv",
      "build/eco/src/tb/wmc_tb_pkg.sv",
      "build/eco/src/tb/wmc_sm_driver.sv",
      "build/eco/src/tb/wmc_cache_model.sv",
      "build/eco/src/tb/wmc_register_driver.sv",
      "build/eco/src/tb/wmc_scoreboard.sv",
      "build/eco/src/tb/wmc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rules.mk",
    "sdc": [
      "constraints/wmc_tile_g112.func.sdc"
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
