Run 24: the wideband derivative's first synthesis, layout and sign-off
======================================================================

Run 24 built ``chan_512`` in the development build folder, all steps with
``CPUS=0-6 THREADS=7``: ``make GRADE=chan_512 place`` on the files of commit
3893ab5, then ``cts``, ``route`` and ``final`` on 4c791e4 (a comment in the
patch only; synthesis gave the same netlist to the byte), and
``make GRADE=chan_512 signoff-grade`` on 7af8892. It ended in
**SIGNOFF PASS** (28 passed) on its first layout, with every released target
held and the derivative's own goals met, and every one of the project's own
checks passed. Nothing was rerun or repaired by hand.

The bench in the tree during that sign-off was the 512-point bench as it then
stood, before its last change (the bound of the move rule, below). The bench
as committed was run again on its own (36.1 s for the twelve runs at 512
points alone, 39.0 s beside another bench after its last change of comments,
names and one printed line): ``signoff run signoff/chan_512.toml
--only design,bench,coverage,mutants`` and the released configuration's
``--only design,bench,coverage,mutants,faults`` (figures below).

.. image:: r24_wideband_layout.png
   :width: 600

.. image:: r24_wideband_units.png
   :width: 600

The routed layout, supply straps left out, and the placed cells and SRAMs by
unit. The IFFT (red) has its two north lines facing each other in the middle
of the north row, ``u_ifft/u_dl0`` on the west side of the channel.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - ``u_ifft`` cells
   * - ``chan``, same synthesis tool
     - 61,224
     - 14,875
     - 17,665
   * - ``chan_512`` without the slope hold
     - 65,963
     - 15,605
     - 22,426
   * - ``chan_512``
     - 67,427
     - 15,797
     - 22,426

The plan expected about 66,500 cells from a released count of 63,013 and
3,500 more; the measured growth at 512 points is 4,739 cells, 728 of them
registers of the radix-2 stage and the fourth multiplier. The slope hold
(eco/chan_512_slope_hold.patch) adds 192 registers and 1,464 cells in
``u_weight``. Synthesis estimated 7 ps to spare at 941 ps. flow/outline.tcl
printed::

    Outline: cells 10355.2 um2, scan 1148.8 um2 (15797 flops), taps 258.0 um2 (8848), macros 7818.3 um2
    Outline: core 233.334 x 155.520 um, 54.0% utilization

which is a die of 237.654 × 159.840 µm, 37,987 µm² against the goal of
38,500 µm².

Placement, clock tree and global route
--------------------------------------

The floorplan check passed on the placed design (54.8% utilization, worst
20 µm bin 60.6%, 19 macros on the grid, 16 chains of 987 or 988 flops).
Placement left 69,553 cells besides taps and macros, and the tree and its
repairs 74,115. The flow's worst setup slack at SS was +43.9 ps after
placement, +41.4 ps after the tree and +33.0 ps at global route, with hold
met at FF (+2.6 ps after the tree, +10.2 ps at global route, against a margin
of 10 ps). The router's last overflow count was 1; detailed routing ended
with no violation. Before routing, on the tree's database with estimated
wires (``make clock-report macro-clocks``, derates off)::

    PASS insertion clk_core: max 294.9 ps (limit 350), min 266.5, mean 275.6 over 13387 sinks at SS
    PASS insertion clk_div4: max 311.2 ps (limit 420), min 297.5, mean 301.4 over 2169 sinks at SS
    PASS crossing skew clk_core clk_div4: 33.8 ps (limit 80) ... over 5299 register pairs at SS
    MACRO worst clk_core: 294.7 ps at SS (limit 350)

The timing ECO found 17 ends under its margins and added 10 hold buffers;
the flow then read +42.3 ps of setup at SS and +10.1 ps of hold at FF.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_block_cycles=1024 bench_widest_mbaud=132.81 synth_cells=67408 die_area_um2=37987
      core_area_um2=36288 cell_area_um2=12405 power_mw=151.73 setup_slack_ns=0.049974 hold_slack_ns=0.00489
    SIGNOFF PASS chan_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``chan`` (run 14)
     - ``chan_512`` (run 24)
   * - Setup at SS, worst
     - +57.8 ps
     - +50.0 ps (``u_weight.slot_count`` to ``lookup_group``)
   * - Hold at FF, func / shift
     - +6.1 / +5.5 ps
     - +4.9 / +7.3 ps
   * - IR drop VDD / VSS
     - 6.18 / 6.59 mV
     - 5.59 / 5.45 mV
   * - Power at the workload
     - 141.9 mW
     - 151.7 mW
   * - SRAMs: views / added by sign-off
     - 82.5 / 27.0 mW
     - 88.4 / 28.5 mW
   * - Standard cells: clock / sequential / combinational
     - 7.1 / 18.1 / 7.2 mW
     - 7.7 / 19.4 / 7.7 mW
   * - DRC
     - 75,096 markers in 12 stock rules
     - 99,690 markers in 13 stock rules, 77 of 384 windows
   * - Equivalence, netlist to RTL
     - 765 of 47,268 points on random cycles
     - 970 of 50,180 points on random cycles, none differing
   * - Gate-level bench
     - 24 of 24
     - 24 of 24

The fourth twiddle multiplier is the flow's worst path (+42.3 ps, stage 6's
twiddle product), while sign-off's is in the weighting unit. The added line
draws 5.85 mW in its views, as the other IFFT lines do, and the IFFT's cells
draw 8.8 mW against 7.5 mW. Hold into the new macro at FF keeps 14.4 ps
(``make macro-clocks``), the least of the IFFT's lines.

Own checks on the routed database and the flow's SPEF::

    PASS insertion clk_core: max 307.7 ps (limit 350), min 275.7, mean 287.5 over 13387 sinks at SS
    PASS insertion clk_div2: max 288.5 ps (limit 420) ...
    PASS insertion clk_div4: max 319.4 ps (limit 420) ...
    PASS skew clk_core: 32.0 ps (limit 80) at SS
    PASS crossing skew clk_core clk_div4: 37.3 ps (limit 80) ... over 5299 register pairs at SS
    PASS hold clk_div4 to clk_core: worst slack 22.2 ps at FF ...
    PASS slvt_share: 1.17% of 77285 standard cells are SLVT (limit 35%)
    PASS local_density: 60.6% in the 20 um bin at (102, 22) (limit 65%, 77 bins)
    PASS scan_shift: 16 chains, 1084 shift cycles
    PASS reset_sim: control outputs known from 12 clk_core and 4 clk_cfg edges after reset on
    PASS model within 0.3 ps of the flat timing (tolerance 2.0 ps)

The clk_core cap keeps 42.3 ps, against 19.4 ps in the released layout; the
growth of about 5 ps that the plan expected for the larger die did not show.

The loop's latency and the move rule
------------------------------------

The latency L was measured once with probes inside the 512-point RTL, in a
scratch copy of the bench that is not part of the project: from the clock
edge at which the weighting pass looks up carrier c's first slot to the edge
at which the timing loop stores c's slope for that block. Over the
arrangements tried it was longest for the 512-point carrier itself, 1,596
cycles (1,594 in the other phase of clk_div4), against 1,084 for a 16-point
carrier right behind it and 828 in the released ``b2`` arrangement. An extra
beat of the carrier in block b adds 4 cycles, which was worked out from the
RTL and not probed. The update is visible to the lookup one cycle after it is
stored, so L is 1,597 cycles, and 1,601 after an extra beat, and the bound is
432 slots (2,048 − 1,601 = 447).

The bench's ``b2`` at 512 points finds the latency from the ports: a move of
448 slots is still in time and one of 464 is not, which it prints as::

    b2: measured loop latency L = 1585 to 1600 cycles (in time at a move of 448, held at 464)

On a copy of the 512-point RTL without the slope hold, the bench's ``b2``
fails at the move of 464 (a beat differs from the model in block 18,
carrier 0), since the carrier is then split between two slopes.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Lines / branches
     - Mutants
   * - ``chan``, 256 points
     - 12 of 12
     - 98.8% / 96.9%
     - 28 of 30, 18 of 20; review faults 5 of 5
   * - ``chan_512``
     - 12 of 12
     - 98.8% / 97.2%
     - 28 of 30, 18 of 20

At 256 points every run's printed output and every mutant's verdict equal
the earlier sign-off's. At 512 points the four surviving mutants are of the
same four kinds as at 256 (runs/r11_release.rst); none was drawn in the slope
hold.

CI
--

``.ci/run`` on a clean clone of f25f655 with an empty HOME passed in 1,393 s,
with the four lanes side by side: the released bench, coverage and mutants
(5 cores) in 19 minutes, the released grades' layouts through placement
(4 cores) in 18, ``chan_lp``'s bench and layout (3 cores) in 21, and
``chan_512``'s bench, placement, floorplan check, early sign-off and
equivalence of the placed netlist (3 cores, EQUIVALENT) in 23. That is over
the 20 minutes that CI aims at; nothing was left out.

Not checked
-----------

No ``b2`` trial at 512 points has a wrap or an extra beat of the carrier,
so the held and the new pair carry the same window count and only the slope
half of the kept pair is checked; a trial timed on a wrap was tried and
dropped, since the carrier did not wrap within 40 blocks at its signal level
(doc/design_review.rst, B1).

L was measured on the arrangements of the probe and of the bench, not over
every arrangement; the plan's budget of 3·N_max + 152 = 1,688 cycles stays
the bound for the others, and a move of 432 is in time only while L stays at
or under 1,616. A move that is late keeps the earlier pair, which loses no
symbol. The release run with all four configurations from a clean checkout
was not made in this run.
