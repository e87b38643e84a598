{
  "top": "ceb",
  "files": [
    "rtl/ceb_pkg.sv",
    "rtl/ihp/ceb_sram_512x32.sv",
    "rtl/ihp/ceb_clock_gate.sv",
    "rtl/ceb_sync.sv",
    "rtl/ceb_reset_sync.sv",
    "rtl/ceb_timebase.sv",
    "rtl/ceb_ingress.sv",
    "rtl/ceb_candidate_queue.sv",
    "rtl/ceb_matcher.sv",
    "rtl/ceb_event_queue.sv",
    "rtl/ceb_fetcher.sv",
    "rtl/ceb_merge_node.sv",
    "rtl/ceb_merge_sorter.sv",
    "rtl/ceb_framer.sv",
    "rtl/ceb_flush_control.sv",
    "rtl/ceb_link_fifo.sv",
    "rtl/ceb_command_fifo.sv",
    "rtl/ceb_command.sv",
    "rtl/ceb_registers.sv",
    "rtl/ceb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_evt",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_link",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_evt_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceb_tb",
    "files": [
      "tb/ceb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=busy",
      "+test=busy +seed=2",
      "+test=stall",
      "+test=history",
      "+test=reset_evt",
      "+test=reset_link",
      "+test=reset_min",
      "+test=reset_min +seed=2",
      "+test=restart",
      "+test=restart +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ceb_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
