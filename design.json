{
  "top": "cte",
  "files": [
    "rtl/cte_sync.v",
    "rtl/cte_rst_sync.v",
    "rtl/cte_clk_gate.v",
    "rtl/cte_clk_mux.v",
    "rtl/cte_clk_switch.v",
    "rtl/cte_sram_256x128.v",
    "rtl/cte_sram_64x256.v",
    "rtl/cte_sram_256x64.v",
    "rtl/cte_crc64.v",
    "rtl/cte_patgen.v",
    "rtl/cte_compare.v",
    "rtl/cte_history.v",
    "rtl/cte_checker.v",
    "rtl/cte_tx_build.v",
    "rtl/cte_logger.v",
    "rtl/cte_pass.v",
    "rtl/cte_apb.v",
    "rtl/cte_regs.v",
    "rtl/cte.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_hi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_lo",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cte_tb",
    "files": [
      "tb/cte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rx_ready",
      "+test=flips",
      "+test=replay,race_expiry,status_pair",
      "+test=capture",
      "+test=apb,race_clear",
      "+test=modes",
      "+test=resets,reset_ready",
      "+test=reset_apb,tag_cut",
      "+test=rate",
      "+test=powerup,powerup_ports",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cte_rate64.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
