{
  "top": "irf_top",
  "files": [
    "rtl/irf_clock_gate.sv",
    "rtl/irf_reset_sync.sv",
    "rtl/irf_sram_2048x64.sv",
    "rtl/irf_history_bank.sv",
    "rtl/irf_history.sv",
    "rtl/irf_rank_filter.sv",
    "rtl/irf_carrier.sv",
    "rtl/irf_input_register.sv",
    "rtl/irf_packet_decoder.sv",
    "rtl/irf_config_registers.sv",
    "rtl/irf_standby_timer.sv",
    "rtl/irf_sweep_control.sv",
    "rtl/irf_align_row.sv",
    "rtl/irf_align_buffer.sv",
    "rtl/irf_read_port.sv",
    "rtl/irf_crossbar.sv",
    "rtl/irf_gate_control.sv",
    "rtl/irf_combiner.sv",
    "rtl/irf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_video",
      "period_ns": 11.574,
      "target_ns": 11.574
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
      "model/irf_model.sv",
      "tb/irf_tests.sv",
      "tb/irf_tb.sv"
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
