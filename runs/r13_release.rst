Runs 13 and 14: release 1.1, the review's open cases and the Liberty models
===========================================================================

Release 1.1 keeps the RTL, the constraints and the flow of release 1.0. It adds
bench cases for the window adjustment's open review items, writes the Liberty
models without the block's derates, and checks them against the flat timing.
Run 13 built commit 024861c from a clean clone with
``make signoff CPUS=0-6 THREADS=7`` and an empty HOME: every stage to GDS, the
timing ECO, the whole sign-off with ``--record``, the hand-off views and their
read-back, and the own checks, in 39 minutes. Run 14 did the same for commit
c67e90d, which adds the review's faults to the sign-off configuration, in 46
minutes, and is the release run. Both ended in SIGNOFF PASS with every own
check passing; the excerpts below are run 14's. Both gave run 12's layout to
the last figure, so runs/signoff.csv did not change, and run 12's layout and
unit pictures stand for these runs too.

The review cases on the released RTL
------------------------------------

Five cases of the window adjustment's review had no bench run. Each is now in
``wraps`` or ``resets``, compares every beat with the model and every decided
symbol with the sent stream, and passes on the released RTL, so no ECO was
made. The descriptor writes of ``wraps`` must land in a known pass. A copy of
the model, run ahead over the samples already sent, finds the block whose loop
update wraps, and ``PASS_COUNT`` is read before and after each write.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Run and what it does
     - Result (bench logs of run 14)
   * - W1
     - ``wraps``, fifth phase: carrier 0's loop off from the block after a wrap up, its guard group taken two blocks later
     - wrap in block 152, loop off from 153, guard group taken from 155; one extra beat in 154, none after; no symbol missing
   * - W4
     - ``resets``, last part: datapath reset after the update of a wrap up and before the block that uses it
     - wrap up in block 6, reset after update 7 with 7 passes begun; 1,087 symbols after the reset in order, none missing or wrong
   * - W5
     - the same reset, then a wrap down within eight updates
     - first wrap after the reset in block 5, down; ``TRACK`` reads the model's slip count
   * - W7
     - ``wraps``, second phase: descriptor 7 enabled with 512 points at slot 0, over carriers 0 and 1's guard groups
     - 2 extra beats and 3 left out in the phase, no symbol lost
   * - W10
     - ``wraps``, fourth phase: each carrier disabled in the block after a wrap, for three passes (carrier 1) and two (carrier 0)
     - carrier 1 off for blocks 131 to 133, extra beat in 135 and one left out in 136; carrier 0 off for 138 and 139, extra beat in 141; none lost

::

    carrier 0, blocks 20 to 137: 7557 symbols checked, 2 missing, 0 repeated, 0 wrong
    carrier 0, blocks 140 to 167: 1794 symbols checked, 0 missing, 0 repeated, 0 wrong
    carrier 0: symbols 1323 to 8881, then 9010 to 10803 after the gap
    carrier 1, blocks 20 to 130: 7097 symbols checked, 0 missing, 0 repeated, 0 wrong
    carrier 1, blocks 134 to 167: 2174 symbols checked, 0 missing, 0 repeated, 0 wrong
    carrier 1: symbols 1322 to 8418, then 8610 to 10783 after the gap
    LOST reads 2, 2 symbols missing from the decided streams

The two missing symbols are the third phase's, where carrier 6 holds carrier
0's guard group on purpose. After each gap the stream starts afresh, later than
where it stopped: 128 symbols of carrier 0 (two blocks of 64) and 191 of
carrier 1 (three blocks, less the extra beat) were sent while the carrier was
off.

Each case was also run on a copy of the RTL with its review fault put back.
The five patches stand in tests/faults/ and are listed as faults in
signoff/chan.toml, so sign-off plants each in a copy and requires the run to
fail. Run 14's ``faults`` check caught all five, at the places below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Change to the RTL
     - First failure
   * - ``loop_off_slope`` (W1)
     - slope and window count stored only with the loop on
     - ``wraps``: beat of block 155 differs
   * - ``reset_window_count`` (W4)
     - stored window counts kept over reset
     - ``resets``: beat of block 1 differs
   * - ``reset_wrap_state`` (W5)
     - previous-wrap state kept over reset
     - ``resets``: ``TRACK[0]`` reads 0xffff, the model 1
   * - ``oversized_room`` (W7)
     - an oversized descriptor claims slots
     - ``wraps``: beat of block 60 differs
   * - ``gap_window_step`` (W10)
     - no fresh start after a gap
     - ``wraps``: beat of block 134 differs

The bench now runs each test in a process of its own. With all twelve in the
main process the compiled bench held one function of 430,000 lines, which took
over 20 minutes to compile on this machine; now it builds in about five. The
twelve runs take 12.4 s together (sign-off's ``rtl_simulation_s``).

Liberty models
--------------

Run 12's models asked 4 to 23 ps more setup and hold on every input than the
flat layout. The model was written again from run 12's database with and
without the functional SDC's derates, and the flat session was run with them
too (SS, ps):

==================  ===============  ===============  ===================  ================
Arc                 Flat, no derate  Flat, derates    Model with derates   Model without
==================  ===============  ===============  ===================  ================
west_i setup/hold   -152.8 / 199.1   -131.5 / 220.0   -131.5 / 220.0       -152.9 / 199.1
div_sync            -110.3 / 159.9   -87.1 / 182.4    -87.1 / 182.4        -110.3 / 159.9
cfg_wdata           36.4 / 0.7       43.0 / 8.1       43.0 / 8.1           36.4 / 0.8
east_i0 max/min     550.8 / 520.0    578.3 / 494.0    551.1 / 519.9        551.1 / 519.9
cfg_rdata           554.7 / 482.6    582.4 / 458.5    555.0 / 482.3        555.0 / 482.3
==================  ===============  ===============  ===================  ================

The derates were the whole difference. The model writer carried them into the
input checks, exactly as the flat session with derates reads them, but wrote
the clock-to-output arcs without them: those stayed at the underated figures
in both models, which is why the outputs never moved. The flow now takes the
derates off before it writes the model, since the top applies its own on-chip
variation, and ``make handoff-readback`` compares each arc and fails beyond 2 ps
(checks-cases shows it refusing run 12's derated model). In run 14::

    COMPARE slow west_i[0]    setup flat   -152.8 model   -152.9 difference   -0.1 ps
    COMPARE slow cfg_wdata[0] hold  flat      0.7 model      0.8 difference    0.1 ps
    COMPARE slow east_i0[0]   max   flat    550.8 model    551.1 difference    0.3 ps
    PASS model within 0.3 ps of the flat timing (tolerance 2.0 ps)

The hand-off SDC of each mode still carries the derates, as the block's
constraints do.

The divider's synthesis warnings
--------------------------------

Synthesis gives two warnings on ``div_count`` in ``rtl/chan_clocks.sv``, line 44,
which is written with a blocking assignment so that zero-delay simulation
orders the divided clocks' edges as the balanced tree does: that registers
clocked through it may take old values in simulation and new ones in the
netlist, and that a reader at the same edge may see either value
(tools/README.rst quotes them). These checks show the RTL and the netlists
agreeing at the crossings of the divided clocks in run 14:

- ``rtl``: every register's clock and edge (14,875 of 14,875) and every
  output proved equal between the RTL and the final netlist, and 14,115 of
  14,880 next states proved, the rest resting on 20,000 random cycles (below).
- ``equiv``: the final netlist against the synthesized one, every register's
  next state, clock and edge proved.
- ``gatesim``: all twelve bench runs on the synthesized and the final netlist,
  from three random starts and all ones, with zero-delay cells, where the
  divided clocks rise a delta after their divider flop, against the same
  model and checks as on the RTL.
- Timing of the six clock pairs at SS and FF (own check), which holds every
  crossing with hold margin (worst 21.4 ps at FF), so the layout takes the old
  value as the RTL simulation does.

Sign-off
--------

::

    PASS  bench        17 of 17 items passed, 944 s
    PASS  gatesim      24 of 24 items passed, 1549 s
    PASS  rtl          7 of 7 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  mutants      2 of 2 items passed, 1763 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 390 s
    figures: bench_block_cycles=1024 synth_cells=61206 die_area_um2=35693 core_area_um2=34048
      cell_area_um2=11439 wire_length_um=3.8674e+05 power_mw=141.9 period_ns=0.94118
      setup_slack_ns=0.057767 hold_slack_ns=0.005453
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's notes say what three checks left out. The RTL-to-netlist comparison
rests 765 of 47,268 compare points (IFFT twiddle products) on 20,000 random
cycles. DRC ran on 77 of the die's 384 windows, and 75,096 markers in 12
rules that stock blocks break too were not judged. LVS traced the GDS's metal
and vias to the cells' pins, with no device extraction (the kit has no LVS
deck), and the SRAMs are black boxes in both.

==========================  ===============================  ===============================
Figure                      Run 12                           Run 14
==========================  ===============================  ===============================
Setup at SS                 +57.8 ps                         +57.8 ps
Hold at FF                  +5.5 ps (shift), +6.1 ps (func)  +5.5 ps (shift), +6.1 ps (func)
IR drop VDD / VSS           6.18 / 6.59 mV                   6.18 / 6.59 mV
Power at the workload       141.9 mW (SRAMs 109.5)           141.9 mW (SRAMs 109.5)
Coverage, lines / branches  98.6 / 96.7%                     98.8 / 96.9%
Mutants, all / control      28 of 30 / 18 of 20              28 of 30 / 18 of 20
Bench runs together         11.5 s                           12.4 s
Liberty model against flat  4 to 23 ps on inputs             within 0.3 ps
==========================  ===============================  ===============================

The four surviving mutants are run 12's, with the arguments of
runs/r11_release.rst; one more mutant of the draw (``u_reorder.beat[2]``
inverted) was proved equivalent by the check and is not counted. The own checks gave run 12's figures: insertion
330.6 / 329.1 / 369.6 ps at SS, skew at most 30.8 ps, crossing skew at most
41.7 ps, six clock pairs met (worst hold 21.4 ps at FF), SLVT 0.81%, local
density 60.1%, scan shift through 16 chains, and the four-state reset
simulation known 12 clk_core and 4 clk_cfg edges after reset. Every own check,
the new comparison too, refused its bad input.

CI (``.ci/run`` on a clean clone, empty HOME) passed in 11 minutes on
024861c and in 11 minutes on c67e90d.
