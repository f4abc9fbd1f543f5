{
  "top": "rxba",
  "files": [
    "rtl/rxba_clock_gate.sv",
    "rtl/rxba_reset_sync.sv",
    "rtl/rxba_sram_256x64.sv",
    "rtl/rxba_sram_256x32.sv",
    "rtl/rxba_crc32.sv",
    "rtl/rxba_phy_rx.sv",
    "rtl/rxba_delimiter_hunter.sv",
    "rtl/rxba_header_parse.sv",
    "rtl/rxba_fcs_check.sv",
    "rtl/rxba_mpdu_out.sv",
    "rtl/rxba_window_shifter.sv",
    "rtl/rxba_agreement_lookup.sv",
    "rtl/rxba_bitmap_stream.sv",
    "rtl/rxba_aging.sv",
    "rtl/rxba_config.sv",
    "rtl/rxba_scoreboard.sv",
    "rtl/rxba_axi_slave.sv",
    "rtl/rxba_regs.sv",
    "rtl/rxba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.246,
      "target_ns": 7.246
    },
    {
      "port": "clk_axi",
      "period_ns": 14.492,
      "target_ns": 14.492
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxba_tb",
    "files": [
      "tb/rxba_model_pkg.sv",
      "tb/rxba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=updates",
      "+test=cache",
      "+test=late",
      "+test=commands",
      "+test=aging",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_cross",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rxba_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rxba_func.sdc"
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