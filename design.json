{
  "top": "balonne_llr",
  "files": [
    "rtl/balonne_llr.v",
    "rtl/llr_ahb_regs.v",
    "rtl/llr_clock_gate.v",
    "rtl/llr_clock_mux.v",
    "rtl/llr_crc32_512.v",
    "rtl/llr_group_buffer.v",
    "rtl/llr_repair_engine.v",
    "rtl/llr_replay_buffer.v",
    "rtl/llr_reset_sync.v",
    "rtl/llr_retry_ctrl.v",
    "rtl/llr_rx_checker.v",
    "rtl/llr_sram_256x256.v",
    "rtl/llr_sync.v",
    "rtl/llr_tx_framer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_port",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "port_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "llr_tb",
    "files": [
      "tb/llr_bench_pkg.sv",
      "tb/llr_far_end.sv",
      "tb/llr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=repair",
      "+test=nak",
      "+test=tags",
      "+test=wrap",
      "+test=port_reset",
      "+test=ahb_reset",
      "+test=enables",
      "+test=far_end",
      "+test=far_nak",
      "+test=far_reset",
      "+test=known_answers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/llr_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
