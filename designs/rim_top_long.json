{
  "top": "rim_top_long",
  "files": [
    "rtl/rim_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/line_buffer_ram_long.sv",
    "rtl/state_store_ram_long.sv",
    "rtl/rim_bist_collar.sv",
    "rtl/rim_channel_regs.sv",
    "rtl/rim_highpass.sv",
    "rtl/rim_correlator.sv",
    "rtl/rim_detector.sv",
    "rtl/rim_forward.sv",
    "rtl/rim_smoother.sv",
    "rtl/rim_buffer_ctrl.sv",
    "rtl/rim_readout.sv",
    "rtl/rim_channel.sv",
    "rtl/rim_channel_long.sv",
    "rtl/rim_capture.sv",
    "rtl/rim_sequencer.sv",
    "rtl/rim_packer.sv",
    "rtl/rim_global_regs.sv",
    "rtl/rim_reg_port.sv",
    "rtl/rim_bist_ctrl.sv",
    "rtl/rim_reset_ctrl.sv",
    "rtl/rim_top_long.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_adc",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rim_tb",
    "files": [
      "tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=short_chirps",
      "+test=stalls",
      "+test=frame_gap",
      "+test=overflow",
      "+test=regs",
      "+test=bist",
      "+test=corner",
      "+test=reset_core",
      "+test=reset_adc_reg",
      "+test=reset_all"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rim_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "rim_channel_long"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rim_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}