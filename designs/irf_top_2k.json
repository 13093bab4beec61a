{
  "top": "irf_top_2k",
  "files": [
    "build/short_range/rtl/irf_clock_gate.sv",
    "build/short_range/rtl/irf_reset_sync.sv",
    "build/short_range/rtl/irf_sram_1024x64.sv",
    "build/short_range/rtl/irf_history_bank.sv",
    "build/short_range/rtl/irf_history.sv",
    "build/short_range/rtl/irf_rank_filter.sv",
    "build/short_range/rtl/irf_carrier.sv",
    "build/short_range/rtl/irf_input_register.sv",
    "build/short_range/rtl/irf_packet_decoder.sv",
    "build/short_range/rtl/irf_config_registers.sv",
    "build/short_range/rtl/irf_standby_timer.sv",
    "build/short_range/rtl/irf_sweep_control.sv",
    "build/short_range/rtl/irf_align_row.sv",
    "build/short_range/rtl/irf_align_buffer.sv",
    "build/short_range/rtl/irf_read_port.sv",
    "build/short_range/rtl/irf_crossbar.sv",
    "build/short_range/rtl/irf_gate_control.sv",
    "build/short_range/rtl/irf_combiner.sv",
    "build/short_range/rtl/irf_top.sv"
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
      "build/short_range/model/irf_model.sv",
      "build/short_range/tb/irf_tests.sv",
      "build/short_range/tb/irf_tb.sv"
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "irf_carrier_2k"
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
