{
  "top": "chan",
  "files": [
    "build/rtl_512/rtl/chan_clock_gate.sv",
    "build/rtl_512/rtl/chan_clock_mux.sv",
    "build/rtl_512/rtl/chan_clocks.sv",
    "build/rtl_512/rtl/chan_cordic.sv",
    "build/rtl_512/rtl/chan_delay_line.sv",
    "build/rtl_512/rtl/chan_fft.sv",
    "build/rtl_512/rtl/chan_fft_butterfly.sv",
    "build/rtl_512/rtl/chan_fft_twiddle.sv",
    "build/rtl_512/rtl/chan_ifft.sv",
    "build/rtl_512/rtl/chan_ifft_butterfly.sv",
    "build/rtl_512/rtl/chan_ifft_control.sv",
    "build/rtl_512/rtl/chan_ifft_delay.sv",
    "build/rtl_512/rtl/chan_ifft_ram_port.sv",
    "build/rtl_512/rtl/chan_ifft_twiddle.sv",
    "build/rtl_512/rtl/chan_input.sv",
    "build/rtl_512/rtl/chan_packer.sv",
    "build/rtl_512/rtl/chan_phase_ramp.sv",
    "build/rtl_512/rtl/chan_regs.sv",
    "build/rtl_512/rtl/chan_reorder.sv",
    "build/rtl_512/rtl/chan_shift_line.sv",
    "build/rtl_512/rtl/chan_spectrum.sv",
    "build/rtl_512/rtl/chan_sram_1r1w.sv",
    "build/rtl_512/rtl/chan_sram_1rw.sv",
    "build/rtl_512/rtl/chan_sync.sv",
    "build/rtl_512/rtl/chan_timing.sv",
    "build/rtl_512/rtl/chan_twiddle_rom.sv",
    "build/rtl_512/rtl/chan_weight.sv",
    "build/rtl_512/rtl/chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "chan_tb",
    "files": [
      "tb/chan_stimulus_pkg.sv",
      "tb/chan_model_pkg.sv",
      "tb/chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=descriptors",
      "+test=lock",
      "+test=slip",
      "+test=resets",
      "+test=west",
      "+test=wraps",
      "+test=b2",
      "+test=direct",
      "+test=testmode",
      "+test=registers"
    ],
    "defines": {
      "CHAN_IFFT_MAX_POINTS": "512"
    }
  },
  "spec": "doc/plan.rst",
  "model": "tb/chan_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_512.mk",
    "sdc": [
      "constraints/chan_512_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
