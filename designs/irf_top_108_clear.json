{
  "top": "irf_top",
  "files": [
    "build/history_clear/rtl/irf_clock_gate.sv",
    "build/history_clear/rtl/irf_reset_sync.sv",
    "build/history_clear/rtl/irf_sram_2048x64.sv",
    "build/history_clear/rtl/irf_history_bank.sv",
    "build/history_clear/rtl/irf_history.sv",
    "build/history_clear/rtl/irf_rank_filter.sv",
    "build/history_clear/rtl/irf_carrier.sv",
    "build/history_clear/rtl/irf_input_register.sv",
    "build/history_clear/rtl/irf_packet_decoder.sv",
    "build/history_clear/rtl/irf_config_registers.sv",
    "build/history_clear/rtl/irf_standby_timer.sv",
    "build/history_clear/rtl/irf_sweep_control.sv",
    "build/history_clear/rtl/irf_align_row.sv",
    "build/history_clear/rtl/irf_align_buffer.sv",
    "build/history_clear/rtl/irf_read_port.sv",
    "build/history_clear/rtl/irf_crossbar.sv",
    "build/history_clear/rtl/irf_gate_control.sv",
    "build/history_clear/rtl/irf_combiner.sv",
    "build/history_clear/rtl/irf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_video",
      "period_ns": 9.259,
      "target_ns": 9.259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "irf_tb",
    "files": [
      "build/history_clear/model/irf_model.sv",
      "build/history_clear/tb/irf_tests.sv",
      "build/history_clear/tb/irf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=standby",
      "+test=early",
      "+test=align",
      "+test=missing",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=alias",
      "+test=collision +offset=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "irf_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irf_top.sdc"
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
