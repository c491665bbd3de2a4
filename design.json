{
  "top": "rxbb",
  "files": [
    "rtl/rx_adc_capture.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_clock_gate.sv",
    "rtl/rx_clock_mux.sv",
    "rtl/rx_demod.sv",
    "rtl/rx_demod_cordic.sv",
    "rtl/rx_demod_correlator.sv",
    "rtl/rx_demod_discriminator.sv",
    "rtl/rx_demod_dpsk.sv",
    "rtl/rx_demod_fifo.sv",
    "rtl/rx_demod_filter.sv",
    "rtl/rx_demod_packer.sv",
    "rtl/rx_demod_taps.sv",
    "rtl/rx_detector.sv",
    "rtl/rx_detector_butterfly.sv",
    "rtl/rx_detector_fraction.sv",
    "rtl/rx_detector_history.sv",
    "rtl/rx_detector_peak.sv",
    "rtl/rx_detector_sine.sv",
    "rtl/rx_detector_twiddle.sv",
    "rtl/rx_front_end.sv",
    "rtl/rx_front_end_dc.sv",
    "rtl/rx_front_end_decimator.sv",
    "rtl/rx_front_end_mixer.sv",
    "rtl/rx_front_end_multiplier.sv",
    "rtl/rx_front_end_sine.sv",
    "rtl/rx_front_end_taps.sv",
    "rtl/rx_host.sv",
    "rtl/rx_notch_bank.sv",
    "rtl/rx_notch_multiplier.sv",
    "rtl/rx_notch_rom.sv",
    "rtl/rx_registers.sv",
    "rtl/rx_reset_sync.sv",
    "rtl/rx_sram_1p_256x32.sv",
    "rtl/rx_sram_1p_256x64.sv",
    "rtl/rx_sram_2p_256x32.sv",
    "rtl/rx_window.sv",
    "rtl/rxbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "hclk",
      "period_ns": 13.888,
      "target_ns": 13.888
    },
    {
      "port": "clk_adc",
      "period_ns": 41.664,
      "target_ns": 41.664
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxbb_tb",
    "files": [
      "tb/rxbb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interferers",
      "+test=edr_offset",
      "+test=payload",
      "+test=windows",
      "+test=backpressure",
      "+test=notch_tracking",
      "+test=resets",
      "+test=reset_crossings",
      "+test=registers",
      "+test=revisits",
      "+test=coarse_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxbb.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}