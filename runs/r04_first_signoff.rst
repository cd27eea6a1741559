Run 04: first whole sign-off
============================

The routed layout of run 03 (flow and RTL at commit e0a9808, 8 threads) went
through ``signoff run signoff/chan.toml``, whole, in both modes and every
corner. The project's own checks ran on the same layout (``make checks
checks-cases`` with the routed database and netlist).

.. image:: layout.png
   :width: 480

Sign-off
--------

Twenty-two checks passed, among them drc, lvs (metal traced to the cells' pins,
since the kit has no LVS deck), equiv, crossings, clocks, electrical, routing,
corners and sdc::

    FAIL  slack        33 of 36 items passed, 731 s
            fail hold/func/TT: -0.000433 ns (at least 0), scan_in[0] to u_input.first_word[34]$_DFFE_PP_/SI
            fail hold/func/FF: -0.006407 ns (at least 0), scan_in[0] to u_input.first_word[34]$_DFFE_PP_/SI
            fail hold/shift/FF: -0.000843 ns (at least 0), scan_in[4] to u_fft.u_dl3.rdata[1]$_DFF_P_/SI
    FAIL  ir           0 of 2 items passed, 1500 s
            fail drop/VDD: 3.1847 % (at most 1), 22.3 mV at u_fft.u_dl3.g_64.u_macro (55.588, 16.08)
            fail drop/VSS: 4.2561 % (at most 1), 29.8 mV at u_fft.u_dl3.g_64.u_macro (55.588, 16.08)
    FAIL  gatesim      14 of 24 items passed, 1718 s
    OPEN  bench        12 of 17 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 1790 s
    figures: bench_block_cycles=1024 synth_cells=59882 die_area_um2=34701 core_area_um2=33078
      cell_area_um2=11178 power_mw=134.1 period_ns=0.94118 setup_slack_ns=0.052419
      hold_slack_ns=-0.006407
    SIGNOFF FAIL chan (not signed off): 22 passed; failed: coverage, mutants, gatesim, ir, slack, record;
      open: bench

The gate-level misses are the same five bench runs that fail on the RTL (sizes,
lock, slip, resets, weights), on both netlists; the other seven runs pass at
gate level. Coverage and mutants did not run, since they need every bench run
to pass.

The hold misses are on scan chain inputs, whose first flop sits right behind
the port: the flow repairs hold with a 10 ps margin on estimated wires, and the
routed wire took that margin. ``flow/scan_stitch.tcl`` now puts a hold cell
(HB1xp67) behind each scan_in. That layout was built to GDS at 4 threads with
no routing violation, but has not been through sign-off yet.

The drop is worst at the south macro row, where the M5 and M6 straps stop at
the macros and the feed points (the assumed M8 crossings, every 30 µm on the
M7 straps) are far apart. A denser grid over the macro rows is the next step.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clk_core insertion, SS
     - 300.8 ps max (limit 350), skew 24.0 ps
   * - clk_div2 / clk_div4 insertion, SS
     - 281.4 / 334.7 ps (limit 420), skew 10.9 / 24.6 ps
   * - crossing skew clk_core with clk_div2 / clk_div4, SS
     - 15.1 / 43.2 ps (limit 80)
   * - six clock pairs, SS and FF
     - all pass, worst hold 19.3 ps (clk_div4 to clk_core at FF)
   * - SLVT share
     - 1.20% of 69,418 cells (limit 35%)
   * - local density
     - 58.2% at most (limit 65%)
   * - scan shift, routed netlist
     - 16 chains of 900 and 901 flops, 997 shift cycles, pass
   * - four-state reset simulation, RTL and routed netlist
     - control outputs known 12 clk_core and 4 clk_cfg edges after reset
   * - bad inputs (checks-cases)
     - all seven refused

The FF clock figures used the one SPEF that the flow writes, so they are not
separate FF extractions.
