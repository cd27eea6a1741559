{
  "top": "chan",
  "files": [
    "rtl/chan_clock_gate.sv",
    "rtl/chan_clock_mux.sv",
    "rtl/chan_clocks.sv",
    "rtl/chan_cordic.sv",
    "rtl/chan_delay_line.sv",
    "rtl/chan_fft.sv",
    "rtl/chan_fft_butterfly.sv",
    "rtl/chan_fft_twiddle.sv",
    "rtl/chan_ifft.sv",
    "rtl/chan_ifft_butterfly.sv",
    "rtl/chan_ifft_control.sv",
    "rtl/chan_ifft_delay.sv",
    "rtl/chan_ifft_ram_port.sv",
    "rtl/chan_ifft_twiddle.sv",
    "rtl/chan_input.sv",
    "rtl/chan_packer.sv",
    "rtl/chan_phase_ramp.sv",
    "rtl/chan_regs.sv",
    "rtl/chan_reorder.sv",
    "rtl/chan_shift_line.sv",
    "rtl/chan_spectrum.sv",
    "rtl/chan_sram_1r1w.sv",
    "rtl/chan_sram_1rw.sv",
    "rtl/chan_sync.sv",
    "rtl/chan_timing.sv",
    "rtl/chan_twiddle_rom.sv",
    "rtl/chan_weight.sv",
    "rtl/chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.842105,
      "target_ns": 0.842105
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
    ]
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
    "config": "flow/config_1188.mk",
    "sdc": [
      "constraints/chan_1188_func.sdc"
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
