Run 12: release 1.0, ``make signoff`` from a clean checkout
===========================================================

Commit d36f8ab, run 11's design with the SRAM clock buffers moved 3 µm into
their channels and 4 µm inside the core's north and south edges, was cloned
into an empty folder and built with ``make signoff CPUS=0-6 THREADS=7`` and an
empty HOME. The flow took 11 minutes, the sign-off 35 and the read-back and
own checks 5. Later commits change only the documents and run records.

.. image:: r12_units.png
   :width: 600

Cells and SRAMs by unit, as in run 11.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 428 s
    PASS  power        4 of 4 items passed, 1574 s
    PASS  drc          3 of 3 items passed, 1765 s
    PASS  ir           2 of 2 items passed, 1830 s
    PASS  gatesim      24 of 24 items passed, 1842 s
    PASS  mutants      2 of 2 items passed, 1999 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_block_cycles=1024 synth_cells=61206 die_area_um2=35693 core_area_um2=34048
      cell_area_um2=11439 wire_length_um=3.8674e+05 power_mw=141.9 period_ns=0.94118
      setup_slack_ns=0.057767 hold_slack_ns=0.005453
    SIGNOFF PASS chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The moved buffer of ``u_fft/u_dl1a`` now stands at (63.18, 148.77) and drops
6.18 mV; the worst VSS point is 6.59 mV at ``u_ifft/u_dl1``.

==========================  ======================  ======================
Figure                      Run 11                  Run 12
==========================  ======================  ======================
IR drop VDD / VSS           7.26 / 6.60 mV          6.18 / 6.59 mV
Setup at SS (sign-off)      +47.7 ps                +57.8 ps
Hold at FF (sign-off)       +6.7 ps                 +5.5 ps (shift), +6.1 ps (func)
Placed cells                70,899                  70,634
Power at the workload       141.9 mW                141.9 mW (SRAMs 109.5)
ECO                         20 ends, 15 cells       14 ends, 13 cells
==========================  ======================  ======================

Worst paths
-----------

From ``make worst-paths`` on the flow's SPEF::

    WORST setup chan_func SS: 49.4 ps from u_ifft.g_stage[5].g_twiddle.u_twiddle.u_rom.sine[3] to ...iq_low[19]
    WORST hold chan_func SS: 32.2 ps from u_timing.ki[3] to u_timing.update_error[23]/SI
    WORST setup chan_func FF: 365.1 ps from div_sync to u_clocks.div_sync_pin/D
    WORST hold chan_func FF: 10.1 ps from u_ifft.g_stage[3]...line[7][19] to ...qi_low[7]/SI
    WORST setup chan_shift SS: 877.9 ps from rst_cfg_n to u_clocks.u_rst_cfg_sync.stage1/D
    WORST hold chan_shift SS: 32.2 ps from u_timing.ki[3] to u_timing.update_error[23]/SI

The setup path is the IFFT's twiddle product, as in run 11, and hold at FF is
held by scan paths that the ECO padded to its 10 ps margin. Sign-off's
extraction gives the worst hold at FF at ``scan_in[2]`` into a chain head
(+5.5 ps, shift) and a scan path into the spectrum lanes (+6.1 ps, func).

Own checks and targets
----------------------

=======================================  ======================  =========================
Check                                    Limit                   Run 12
=======================================  ======================  =========================
Insertion clk_core / div2 / div4, SS     350 / 420 / 420 ps      330.6 / 329.1 / 369.6 ps
Insertion at FF                          (no limit)              201.5 / 198.4 / 218.8 ps
Skew within domains, SS                  80 ps                   26.8 / 28.6 / 30.8 ps
Crossing skew core–div2 / core–div4, SS  80 ps                   14.6 / 41.7 ps
Six clock pairs, SS and FF               ≥ 0                     all met; worst hold 21.4 ps (core to div4, FF)
SLVT share                               35%                     0.81% of 70,634 cells
Utilization after placement              54% start               54.8%
Local density, 20 µm bins                65%                     60.1%
Scan shift                               every chain             16 chains, 1,026 shift cycles
Four-state reset simulation              no unknown control      known 12 clk_core and 4 clk_cfg edges after reset
Die area                                 goal 36,000 µm²         35,693 µm²
=======================================  ======================  =========================

Known risks, as measured
------------------------

- Divider start: clk_div4 reaches its sinks at 338.8 to 369.6 ps at SS, the
  divider flop and its mux included, inside the 420 ps cap; clk_div2 at 300.4
  to 329.1 ps.
- Core-to-divided hold at FF: 24.9 ps (to div2), 21.4 ps (to div4).
  Divided-to-core setup at SS: 82.0 ps (from div2), 67.3 ps (from div4).
- Weight-table read into the rotator: 627.4 ps of setup slack at SS (an
  estimate, typical-only SRAM view).
- Phase accumulator loop: 195.5 ps of setup slack at SS.
- Correction from block b applied by block b+2: bench run ``b2`` passes at the
  worst case that the registers allow; 920 cycles are needed at 256 points
  against at least 1,040.

Hand-off views read back
------------------------

The abstract is 230.31 × 154.98 µm like the routed die, every one of its 221
signal pins stands on its routed layer and place (117 on M5, 104 on M4), and it
blocks M1 to M7, every metal that the routing uses. The SPEF annotates every
driven net of the netlist (378 outputs that drive nothing have none). Port
arcs in ps from the clk_core or clk_cfg pin, derates off:

============  ======  ==========================  ==========================
Port          Corner  Flat                        Model
============  ======  ==========================  ==========================
west_i[0]     SS      setup −152.8, hold 199.1    setup −131.5, hold 220.0
div_sync      SS      setup −110.3, hold 159.9    setup −87.1, hold 182.4
cfg_wdata[0]  SS      setup 36.4, hold 0.7        setup 43.0, hold 8.1
east_i0[0]    SS      c2o 550.8 / 520.0           c2o 551.1 / 519.9
cfg_rdata[0]  SS      c2o 554.7 / 482.6           c2o 555.0 / 482.3
west_i[0]     FF      setup −112.4, hold 135.4    setup −100.5, hold 147.6
div_sync      FF      setup −95.1, hold 122.4     setup −82.3, hold 135.8
cfg_wdata[0]  FF      setup 9.3, hold 12.5        setup 13.1, hold 16.5
east_i0[0]    FF      c2o 303.2 / 289.7           c2o 303.4 / 289.5
cfg_rdata[0]  FF      c2o 268.4 / 253.2           c2o 268.7 / 253.0
============  ======  ==========================  ==========================

The outputs agree within 0.3 ps. The model's input checks are 4 to 23 ps
more demanding than the flat timing in both setup and hold, always on the safe
side, and most on the clk_core ports; run 11 showed the same and the cause was
not found. The insertion delay at the port registers (``clock_latency.txt``) is
in doc/integration.rst.

Not checked here: the FF corner of the own clock checks reads the flow's one
SPEF; the runs that the review table lists as open.
