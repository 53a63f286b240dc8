{
  "top": "shaula_eom",
  "files": [
    "build/eco4/src/rtl/eom_sync.v",
    "build/eco4/src/rtl/eom_reset_sync.v",
    "build/eco4/src/rtl/eom_clock_gate.v",
    "build/eco4/src/rtl/eom_clock_mux.v",
    "build/eco4/src/rtl/eom_ram_sp256x32.v",
    "build/eco4/src/rtl/eom_ram_sp256x16.v",
    "build/eco4/src/rtl/eom_ram_tp256x32.v",
    "build/eco4/src/rtl/eom_ch_capture.v",
    "build/eco4/src/rtl/eom_ch_classify.v",
    "build/eco4/src/rtl/eom_ch_control.v",
    "build/eco4/src/rtl/eom_ch_correlator.v",
    "build/eco4/src/rtl/eom_ch_counters.v",
    "build/eco4/src/rtl/eom_ch_dwell.v",
    "build/eco4/src/rtl/eom_ch_errors.v",
    "build/eco4/src/rtl/eom_ch_link.v",
    "build/eco4/src/rtl/eom_ch_pattern.v",
    "build/eco4/src/rtl/eom_ch_pointer.v",
    "build/eco4/src/rtl/eom_ch_recover.v",
    "build/eco4/src/rtl/eom_channel.v",
    "build/eco4/src/rtl/eom_top_apb.v",
    "build/eco4/src/rtl/eom_top_ddj.v",
    "build/eco4/src/rtl/eom_top_div.v",
    "build/eco4/src/rtl/eom_top_div_step.v",
    "build/eco4/src/rtl/eom_top_fit.v",
    "build/eco4/src/rtl/eom_top_port.v",
    "build/eco4/src/rtl/eom_top_regs.v",
    "build/eco4/src/rtl/eom_top_seq.v",
    "build/eco4/src/rtl/eom_top_stage.v",
    "build/eco4/src/rtl/shaula_eom.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "rxclk0",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "rxclk1",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "rxclk2",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "rxclk3",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shaula_eom_tb",
    "files": [
      "build/eco4/src/tb/eom_tb_front_end.sv",
      "build/eco4/src/tb/eom_tb_result_sink.sv",
      "build/eco4/src/tb/eom_tb_port_checks.sv",
      "build/eco4/src/tb/shaula_eom_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ssc",
      "+test=thresholds",
      "+test=smallrj",
      "+test=userpat",
      "+test=b2b",
      "+test=backpressure",
      "+test=rxreset",
      "+test=stoppedclk",
      "+test=corereset",
      "+test=apbreset +bridge",
      "+test=timeout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eom_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "eom_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shaula_eom_func.sdc"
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
