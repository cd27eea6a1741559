Run 11: ``make signoff`` of the frozen RTL from a clean checkout
================================================================

Commit ebe7beb (RTL frozen at e03e57d) was cloned into an empty folder and
built with ``make signoff CPUS=8-14 THREADS=7`` and an empty HOME: synthesis,
floorplan, placement, clock trees, routing, the timing ECO, GDS, the whole
sign-off with ``--record``, the hand-off views read back, and the project's own
checks. The flow took 10 minutes and the sign-off 33.

.. image:: r11_units.png
   :width: 600

The placed design, coloured by unit: input stage blue, FFT orange, spectrum
brown, weighting and rotator green, IFFT red, reorder violet, timing loop and
packer pink, register port cyan, clocks olive, other cells grey. The data flow
runs west to east along the SRAM rows, and the timing loop splits between the
packer by the east edge and the register port's read-back by the south pins.

Sign-off
--------

Every check passed but one: the static IR drop on VDD, 7.26 mV against the
7 mV share, at an SRAM clock buffer::

    PASS  slack        36 of 36 items passed, 407 s
    FAIL  ir           1 of 2 items passed, 1292 s
            fail drop/VDD: 1.0374 % (at most 1), 7.26 mV at clock_sram6136 (63.504, 150.39)
    PASS  bench        17 of 17 items passed, 1295 s
    PASS  gatesim      24 of 24 items passed, 1718 s
    PASS  drc          3 of 3 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 1949 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_block_cycles=1024 synth_cells=61206 die_area_um2=35693 core_area_um2=34048
      cell_area_um2=11460 wire_length_um=3.8566e+05 power_mw=141.94 setup_slack_ns=0.047695
      hold_slack_ns=0.00665
    SIGNOFF FAIL chan (not signed off): 27 passed; failed: ir

The buffer is the one that drives the clock pins of ``u_fft/u_dl1a``. The
clock script placed it at those pins, at the end of the top row inside the
channel between the two macros of the pair, 2 µm below the core's north edge
and 15 µm from the nearest VDD feed row. The next worst VDD point is the same
buffer of ``u_fft/u_dl2`` (5.9 mV). Run 10 had 6.51 mV at the same place, so
the spot sits near the limit and moves with the local placement. The clock
script now puts each SRAM clock buffer 3 µm into the channel and at least
4 µm inside the core's north and south edges (commit 42ac442).

Timing
------

The ECO found 20 ends under its margins (12 hold ends at FF in func, 8 in
shift, all scan inputs of flops or chain heads) and added 15 cells; after it
the flow's extraction read hold at 10.1 ps or more everywhere. Worst paths of
each mode (``make worst-paths``, the flow's SPEF)::

    WORST setup chan_func SS: 43.7 ps from u_ifft.g_stage[1].g_twiddle.u_twiddle.u_rom.cosine[9] to ...ii_high[22]
    WORST hold chan_func SS: 19.2 ps from scan_in[15] to u_reorder.u_buf3.rdata[18]/SI
    WORST setup chan_func FF: 356.0 ps from div_sync to u_clocks.div_sync_pin/D
    WORST hold chan_func FF: 10.1 ps from scan_in[15] to u_reorder.u_buf3.rdata[18]/SI
    WORST setup chan_shift SS: 877.9 ps from rst_cfg_n to u_clocks.u_rst_cfg_sync.stage1/D
    WORST hold chan_shift SS: 31.2 ps from u_ifft.g_stage[1].u_butterfly.out_data[2] to out_data[4]/SI
    WORST setup chan_shift FF: 909.9 ps from rst_cfg_n to u_clocks.u_rst_cfg_sync.stage1/D
    WORST hold chan_shift FF: 10.1 ps from u_ifft.g_stage[3]...line[1][29] to line[15][29]/SI

The setup path is the IFFT twiddle product: 326.7 ps of clock, 82 ps from the
ROM flop and two stages of the 16 × 16 product. Hold at FF is held by scan
paths and chain heads, which the ECO pads to the margin. Sign-off's own
extraction gives +47.7 ps setup at SS and +6.7 ps hold at FF (an SRAM's
``wdata_in``), each mode and corner in ``slack``.

Own checks
----------

=======================================  ======================  ================
Check                                    Limit                   Run 11
=======================================  ======================  ================
Insertion clk_core / div2 / div4, SS     350 / 420 / 420 ps      331.8 / 331.3 / 368.5 ps
Insertion at FF                          (no limit)              201.3 / 199.2 / 217.8 ps
Skew within domains, SS                  80 ps                   29.9 / 29.2 / 30.9 ps
Crossing skew core–div2 / core–div4, SS  80 ps                   12.9 / 39.9 ps
Six clock pairs, SS and FF               ≥ 0                     all met; worst hold 22.2 ps (core to div4, FF)
SLVT share                               35%                     0.80% of 70,899 cells
Utilization after placement              54% start               54.8%
Local density, 20 µm bins                65%                     60.1%
Scan shift                               every chain             16 chains, 1,026 shift cycles
Four-state reset simulation              no unknown control      known 12 clk_core and 4 clk_cfg edges after reset
=======================================  ======================  ================

clk_core got five root pads in the tree script (two in run 10), since
clk_div4 led clk_core by 27 ps at the crossings before padding; that raised
clk_core's insertion from 290 to 332 ps.

Known risks, as measured
------------------------

- Divider start: clk_div4's tree, the divider flop and its mux included,
  reaches its sinks at 337.5 to 368.5 ps at SS, inside the 420 ps cap;
  clk_div2 at 302.1 to 331.3 ps.
- Core-to-divided hold at FF: 23.8 ps (core to div2) and 22.2 ps (core to
  div4). Divided-to-core setup at SS: 144.5 ps (div2) and 143.6 ps (div4),
  from the six-pair script.
- Weight-table read into the rotator: the SRAM-to-flop cycle has 626.6 ps of
  slack at SS (an estimate: typical-only SRAM view, derated 10%).
- Phase accumulator loop: 137.8 ps of setup slack at SS.
- Correction from block b applied by block b+2: bench run ``b2`` checks it at
  the worst case that the registers allow, and passes; the budget at 256
  points is 920 cycles needed against at least 1,040.

Hand-off views read back
------------------------

``make handoff-readback`` (every line in ``build/flow/handoff/readback.txt``):
the abstract is 230.31 × 154.98 µm like the routed die, with all 221 signal
pins on their routed layer and place (117 on M5, 104 on M4) and M1 to M7
blocked; the SPEF annotates every driven net of the netlist (380 outputs with
no load have none). The Liberty model against the flat layout, in ps from the
clk_core or clk_cfg pin:

============  ======  ==========================  ==========================
Port          Corner  Flat                        Model
============  ======  ==========================  ==========================
west_i[0]     SS      setup −156.2, hold 202.5    setup −134.7, hold 223.5
div_sync      SS      setup −110.4, hold 160.0    setup −87.1, hold 182.5
cfg_wdata[0]  SS      setup 36.5, hold 0.7        setup 43.1, hold 8.0
east_i0[0]    SS      c2o 549.5 / 518.8           c2o 549.8 / 518.7
cfg_rdata[0]  SS      c2o 553.2 / 481.2           c2o 553.6 / 480.9
west_i[0]     FF      setup −114.2, hold 137.2    setup −102.2, hold 149.5
east_i0[0]    FF      c2o 302.5 / 289.0           c2o 302.8 / 288.9
============  ======  ==========================  ==========================

The outputs agree within 0.4 ps. On the inputs the model asks 7 to 23 ps more
setup and 7 to 23 ps more hold than the flat timing, in every case on the safe
side. Both sessions leave the derates out (the model carries none). We did not
find the cause: the difference is largest where the capturing clock is a
divided one (west) and on clk_core (div_sync), and smallest on clk_cfg, which
suggests the model takes the spread of the clock's arrival over the registers
rather than the one register's arrival.

Mutants
-------

28 of 30 and 18 of 20 caught. The survivors, with why no port shows them:

- ``u_ifft.ifft_loop_enable`` inverted: the flag is loaded with ``ifft_first``
  and read by the reorder only with ``ifft_last``, N−1 cycles later. Every
  carrier's output is N contiguous cycles with N even, so a flag that inverts
  every cycle is read back at its loaded value.
- Read clock of ``u_fft/u_dl1a`` inverted: the delay line reads in the cycle
  where its word does not change and writes only at the end of the other
  cycle, and the wrapper's register and the line's unpacking take the read
  data only at edges after both clocks' reads. In zero-delay simulation the
  falling-edge read returns the same word; the clock pin's timing is sign-off's
  (slack, clocks).
- Reorder read enable of a bank that is not addressed: the beat takes the
  addressed bank's data, so the extra read reaches no port.
- ``start`` inverted as the load condition of the last IFFT stage's ``size``:
  at that stage the butterfly combines for every size (size + 4 > 0), so the
  size register reaches no port.

Not run here: the own checks at FF read the flow's one SPEF.
