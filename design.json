{
  "top": "callao_nbic",
  "files": [
    "rtl/nbic_sync.sv",
    "rtl/nbic_reset_sync.sv",
    "rtl/nbic_clock_gate.sv",
    "rtl/nbic_saturate.sv",
    "rtl/nbic_sram_2p_256x32.sv",
    "rtl/nbic_sram_1p_64x64.sv",
    "rtl/nbic_clock_mux.sv",
    "rtl/nbic_regs.sv",
    "rtl/nbic_cdc.sv",
    "rtl/nbic_input.sv",
    "rtl/nbic_delay_line.sv",
    "rtl/nbic_sine_rom.sv",
    "rtl/nbic_nco.sv",
    "rtl/nbic_mixer.sv",
    "rtl/nbic_cic_decimator.sv",
    "rtl/nbic_cic_interpolator.sv",
    "rtl/nbic_frequency_replay.sv",
    "rtl/nbic_tracker.sv",
    "rtl/nbic_select_adder.sv",
    "rtl/nbic_estimator.sv",
    "rtl/nbic_fll.sv",
    "rtl/nbic_canceller.sv",
    "rtl/callao_nbic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wide",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_narrow",
      "period_ns": 8.929,
      "target_ns": 8.929
    },
    {
      "port": "clk_cfg",
      "period_ns": 14.286,
      "target_ns": 14.286
    },
    {
      "port": "clk_scan",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "callao_nbic_tb",
    "files": [
      "tb/nbic_tb_pkg.sv",
      "tb/nbic_clock_source.sv",
      "tb/nbic_axil_master.sv",
      "tb/nbic_stream_bench.sv",
      "tb/callao_nbic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=tone_wide",
      "+test=tone_narrow",
      "+test=resets",
      "+test=rate",
      "+test=registers",
      "+test=delay",
      "+test=interrupt",
      "+test=separation",
      "+test=tone_edges",
      "+test=levels",
      "+test=narrow_offset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/callao_nbic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
