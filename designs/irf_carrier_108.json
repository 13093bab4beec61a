{
  "top": "irf_carrier",
  "files": [
    "build/sum_mask/rtl/irf_clock_gate.sv",
    "build/sum_mask/rtl/irf_reset_sync.sv",
    "build/sum_mask/rtl/irf_sram_2048x64.sv",
    "build/sum_mask/rtl/irf_history_bank.sv",
    "build/sum_mask/rtl/irf_history.sv",
    "build/sum_mask/rtl/irf_rank_filter.sv",
    "build/sum_mask/rtl/irf_carrier.sv"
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
      "build/sum_mask/rtl/irf_input_register.sv",
      "build/sum_mask/rtl/irf_packet_decoder.sv",
      "build/sum_mask/rtl/irf_config_registers.sv",
      "build/sum_mask/rtl/irf_standby_timer.sv",
      "build/sum_mask/rtl/irf_sweep_control.sv",
      "build/sum_mask/rtl/irf_align_row.sv",
      "build/sum_mask/rtl/irf_align_buffer.sv",
      "build/sum_mask/rtl/irf_read_port.sv",
      "build/sum_mask/rtl/irf_crossbar.sv",
      "build/sum_mask/rtl/irf_gate_control.sv",
      "build/sum_mask/rtl/irf_combiner.sv",
      "build/sum_mask/rtl/irf_top.sv",
      "build/sum_mask/model/irf_model.sv",
      "build/sum_mask/tb/irf_tests.sv",
      "build/sum_mask/tb/irf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_carrier0",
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
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irf_carrier.sdc"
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
