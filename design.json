{
  "top": "tpscan",
  "files": [
    "rtl/tps_pkg.sv",
    "rtl/tps_ahb_slave.sv",
    "rtl/tps_band_arbiter.sv",
    "rtl/tps_band_stream.sv",
    "rtl/tps_capture.sv",
    "rtl/tps_capture_switch.sv",
    "rtl/tps_carrier.sv",
    "rtl/tps_cic.sv",
    "rtl/tps_clock_gate.sv",
    "rtl/tps_cordic.sv",
    "rtl/tps_demod.sv",
    "rtl/tps_divider.sv",
    "rtl/tps_equalizer.sv",
    "rtl/tps_fft.sv",
    "rtl/tps_fft_twiddle.sv",
    "rtl/tps_finder.sv",
    "rtl/tps_gardner.sv",
    "rtl/tps_handshake_core.sv",
    "rtl/tps_host.sv",
    "rtl/tps_intake.sv",
    "rtl/tps_mer.sv",
    "rtl/tps_mixer.sv",
    "rtl/tps_multiplier.sv",
    "rtl/tps_power.sv",
    "rtl/tps_registers.sv",
    "rtl/tps_resampler.sv",
    "rtl/tps_reset_sync.sv",
    "rtl/tps_sequencer.sv",
    "rtl/tps_sine_table.sv",
    "rtl/tps_squarer.sv",
    "rtl/tps_sram_1p512x64.sv",
    "rtl/tps_sram_1p64x64.sv",
    "rtl/tps_sram_2p512x32.sv",
    "rtl/tps_stitch.sv",
    "rtl/tps_sync.sv",
    "rtl/tps_table_arbiter.sv",
    "rtl/tps_window.sv",
    "rtl/tpscan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpscan_tb",
    "files": [
      "tb/tps_ahb_master.sv",
      "tb/tps_channelizer.sv",
      "tb/tpscan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=scan +case=scan1,full_scale",
      "+test=regs",
      "+test=busy",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both +seed=7",
      "+test=rate_err +case=rate_err",
      "+test=offset +case=offset,burst,bin_edge,refine8,centre_off",
      "+test=edge45 +case=edge45",
      "+test=low_rate +case=low_rate,fade,refine_limit",
      "+test=corners +case=low_rate +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpscan.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tpscan_a/setup.tcl",
    "sdc": [
      "constraints/tpscan_func.sdc",
      "constraints/tpscan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_demod_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
