{
  "top": "shaula_eom",
  "files": [
    "rtl/eom_sync.v",
    "rtl/eom_reset_sync.v",
    "rtl/eom_clock_gate.v",
    "rtl/eom_clock_mux.v",
    "rtl/eom_ram_sp256x32.v",
    "rtl/eom_ram_sp256x16.v",
    "rtl/eom_ram_tp256x32.v",
    "rtl/eom_ch_capture.v",
    "rtl/eom_ch_classify.v",
    "rtl/eom_ch_control.v",
    "rtl/eom_ch_correlator.v",
    "rtl/eom_ch_counters.v",
    "rtl/eom_ch_dwell.v",
    "rtl/eom_ch_errors.v",
    "rtl/eom_ch_link.v",
    "rtl/eom_ch_pattern.v",
    "rtl/eom_ch_pointer.v",
    "rtl/eom_ch_recover.v",
    "rtl/eom_channel.v",
    "rtl/eom_top_apb.v",
    "rtl/eom_top_ddj.v",
    "rtl/eom_top_div.v",
    "rtl/eom_top_div_step.v",
    "rtl/eom_top_fit.v",
    "build/shaula_eom_eco1/src/rtl/eom_top_port.v",
    "build/shaula_eom_eco1/src/rtl/eom_top_regs.v",
    "rtl/eom_top_seq.v",
    "rtl/eom_top_stage.v",
    "rtl/shaula_eom.v"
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
      "build/shaula_eom_eco1/src/tb/eom_tb_front_end.sv",
      "build/shaula_eom_eco1/src/tb/eom_tb_result_sink.sv",
      "build/shaula_eom_eco1/src/tb/eom_tb_port_checks.sv",
      "build/shaula_eom_eco1/src/tb/shaula_eom_tb.sv"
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
