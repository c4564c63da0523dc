{
  "top": "nyanza_pfb",
  "files": [
    "build/eco/rtl/nyanza_pfb_pkg.sv",
    "build/eco/rtl/nyanza_sram_256x48.sv",
    "build/eco/rtl/nyanza_sram_256x64.sv",
    "build/eco/rtl/nyanza_clock_gate.sv",
    "build/eco/rtl/nyanza_sync.sv",
    "build/eco/rtl/nyanza_reset_sync.sv",
    "build/eco/rtl/nyanza_input.sv",
    "build/eco/rtl/nyanza_sequencer.sv",
    "build/eco/rtl/nyanza_fir_lane.sv",
    "build/eco/rtl/nyanza_fir.sv",
    "build/eco/rtl/nyanza_fft_butterfly.sv",
    "build/eco/rtl/nyanza_fft_multiplier.sv",
    "build/eco/rtl/nyanza_fft_twiddle_rom.sv",
    "build/eco/rtl/nyanza_fft_twiddle.sv",
    "build/eco/rtl/nyanza_fft_delay.sv",
    "build/eco/rtl/nyanza_fft_stage.sv",
    "build/eco/rtl/nyanza_fft_front.sv",
    "build/eco/rtl/nyanza_fft.sv",
    "build/eco/rtl/nyanza_detector_cordic.sv",
    "build/eco/rtl/nyanza_detector_log.sv",
    "build/eco/rtl/nyanza_detector_average.sv",
    "build/eco/rtl/nyanza_detector.sv",
    "build/eco/rtl/nyanza_quality.sv",
    "build/eco/rtl/nyanza_host_ahb.sv",
    "build/eco/rtl/nyanza_host_core.sv",
    "build/eco/rtl/nyanza_host_regs.sv",
    "build/eco/rtl/nyanza_host.sv",
    "build/eco/rtl/nyanza_pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.102,
      "target_ns": 7.102
    },
    {
      "port": "hclk",
      "period_ns": 10.416,
      "target_ns": 10.416
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nyanza_pfb_tb",
    "files": [
      "build/eco/tb/nyanza_pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fm",
      "+test=am",
      "+test=workload",
      "+test=hops",
      "+test=fullscale",
      "+test=tone",
      "+test=resets +verilator+rand+reset+2",
      "+test=restart +verilator+rand+reset+2",
      "+test=host +verilator+rand+reset+2",
      "+test=offset_fm",
      "+test=offset_am",
      "+test=offset_host +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/nyanza_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/nyanza_pfb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 704
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
