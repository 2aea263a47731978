{
  "top": "como_rbf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/delay_memory.sv",
    "rtl/channel_packer.sv",
    "rtl/focus_recursion.sv",
    "rtl/channel_stage.sv",
    "rtl/bank_controller.sv",
    "rtl/bitstream_input.sv",
    "rtl/bank_input.sv",
    "rtl/bank_sum.sv",
    "rtl/apodization_sum.sv",
    "rtl/cic_decimator.sv",
    "rtl/halfband_decimator.sv",
    "rtl/fir_filter.sv",
    "rtl/command_decoder.sv",
    "rtl/line_control.sv",
    "rtl/memory_test_port.sv",
    "rtl/como_rbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "como_rbf_tb",
    "files": [
      "tb/como_rbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=commands",
      "+test=delay_sweep",
      "+test=skip_bound,bank_masks",
      "+test=first_line",
      "+test=reset_midline",
      "+test=bs_gaps",
      "+test=memtest",
      "+test=recursion,recursion_bounds",
      "+test=masks_saturation,sat_halfband,sat_fir,sat_clear,full_scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/como_rbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_rf_sample",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
