{
  "top": "eom_channel",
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
    "rtl/eom_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rxclk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "cclk",
      "period_ns": 6.4,
      "target_ns": 6.4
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shaula_eom_tb",
    "files": [
      "rtl/eom_top_apb.v",
      "rtl/eom_top_ddj.v",
      "rtl/eom_top_div.v",
      "rtl/eom_top_div_step.v",
      "rtl/eom_top_fit.v",
      "rtl/eom_top_port.v",
      "rtl/eom_top_regs.v",
      "rtl/eom_top_seq.v",
      "rtl/eom_top_stage.v",
      "rtl/shaula_eom.v",
      "tb/eom_tb_front_end.sv",
      "tb/eom_tb_result_sink.sv",
      "tb/eom_tb_port_checks.sv",
      "tb/shaula_eom_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
      "+test=apbreset",
      "+test=timeout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eom_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eom_channel_func.sdc"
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