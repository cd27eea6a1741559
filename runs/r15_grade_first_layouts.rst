Runs 15 to 17: first layouts of the 1.1875 GHz grade
====================================================

The grade is the released RTL in the released core, synthesized and laid out
for a clk_core period of 842.105 ps (constraints/chan_1188.sdc), with its own
flow settings (flow/config_1188.mk) and sign-off configuration
(signoff/chan_1188.toml). Run 15 is the first layout, built at commit 1bf3f8c
with ``make GRADE=chan_1188 CPUS=7-13 THREADS=7`` and signed off in full. Runs
16 and 17 were built from the working tree of commit 90c267d in folders of
their own, with the SRAM and M7 strap pitches given on make's command line,
and judged with ``signoff run --only ir,electrical,slack``.

Slack by path class before any change
-------------------------------------

The plan's figures for the grade (about −50 ps on the IFFT twiddle product,
−17 and −32 ps on the divided-to-core crossings) came from run 14's layout timed
at the new period. We measured that first: run 14's database after the tree,
timed at SS with the grade's constraints and placement parasitics
(``make slack-histogram``), has 1,044 endpoints under 0 and a worst of
−78.5 ps::

    class                                   < -50  -50..-25  -25..0  0..25  25..50  50..100
    clk_core -> clk_core  u_fft                13       107     185    203     233      356
    clk_core -> clk_core  u_ifft               40       165     309    233     136       87
    clk_core -> clk_core  u_regs               24         1       2      1       3       32
    clk_core -> clk_core  u_weight             17       106      74     59      65       86

Synthesis at the grade's period maps the same RTL faster, for 2.9% more cells
(63,013 against 61,206) and 1.9% more cell area (9,680 against 9,500 µm²). Run
15's placed design, on ideal clocks, and its database after the tree, on
propagated clocks, then have no endpoint under 0::

    placed    worst +46.0 ps, 0 endpoints under 0, 823 under 100
    tree      worst +20.0 ps, 0 endpoints under 0, 1295 under 100
    class (tree)                            < -50  -50..-25  -25..0  0..25  25..50  50..100
    clk_core -> clk_core  u_fft                 0         0       0      0      58      331
    clk_core -> clk_core  u_ifft                0         0       0      0     111      493
    clk_core -> clk_core  u_regs                0         0       0     10      22        4
    clk_core -> clk_core  u_weight              0         0       0      0      72      192

No path between clk_core and a divided clock comes within 100 ps in either.
So the histogram sizes the SLVT share of data cells at zero: the grade keeps
the released flow's bar on SLVT outside the clock trees, its clock trees are
built and matched as the released ones, and no RTL change is needed.

Run 15
------

The flow's own figures at SS were +18.4 ps after the tree, +34.0 ps at global
route and +39.7 ps on the routed and extracted design, where the ECO repaired
17 hold ends under its 10 ps margin. Sign-off failed one check::

    FAIL  electrical   11 of 13 items passed, 241 s
            fail slew/func/SS: 19 pins over; worst u_spectrum.g_lane[0].value[26]$_DFF_P_/SE 0.3735 ns (at most 0.32), ...
    PASS  ir           2 of 2 items passed, 1031 s
    figures: bench_block_cycles=1024 synth_cells=63013 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11718
      wire_length_um=3.9193e+05 power_mw=158.49 period_ns=0.8421 setup_slack_ns=0.046417 hold_slack_ns=0.006067
    SIGNOFF FAIL chan_1188 (not signed off): 27 passed; failed: electrical

The 19 pins are scan enables of the spectrum's gather registers on one net,
driven by an inverter of the scan_en tree over 52 × 62 µm. The placement's
repair of the mode-pin trees made it an INVx4; hold repair after the tree
sized it to INVx2, since case analysis holds scan_en constant in both modes
and the repair sees no timing on it. The grade's flow now repairs the
scan_en and test_mode trees again after hold repair (REPAIR_MODE_PIN_TREES).
The released layout met the limit and keeps its flow.

The drop passed with little margin, 6.37 mV on VDD and 6.86 mV on VSS of 7 mV,
at the grade's power of 158.5 mW (the SRAMs' Liberty views give 122.2 mW). The
drop map by 20 µm bins shows the macro rows at 3 to 4 mV and the four
fakeregfile_64x64 macros (8.4 × 28 µm, the densest draw) at 6.1 to 6.9 mV, about
2.5 mV above the cells beside them::

    VSS  50.4 16.1 6.86 u_fft.u_dl3.g_64.u_macro
    VSS  70.4 16.1 6.62 u_fft.u_dl4.g_64.u_macro
    VSS  64.2 15.1 4.39 PHY_EDGE_ROW_47_4_Right_3839 (the row end beside them)
    VDD 172.6 152.0 6.37 rebuffer3112 (the north row beside u_ifft.g_dl1)

The local part lies between the macro's M4 supply bars and the core's M6
straps, so run 16 doubles the M5 straps over every SRAM (0.54 µm pitch), and
run 17 also brings the M7 supply pins from 5 to 4 µm, which adds straps and
feed points over the whole die.

Runs 16 and 17
--------------

Both add the mode-pin repair. The electrical check passed on both.

=======================  ====================  ====================  ====================
Figure                   Run 15                Run 16                Run 17
=======================  ====================  ====================  ====================
SRAM M5 / M7 pitch       1.08 / 5 µm           0.54 / 5 µm           0.54 / 4 µm
IR drop VDD              6.37 mV               5.82 mV               7.22 mV
IR drop VSS              6.86 mV               5.93 mV               5.34 mV
Setup at SS              +46.4 ps              +45.1 ps              +42.2 ps
Hold at FF               +6.1 ps               +3.2 ps               +8.6 ps
Slew limits              19 pins over          met                   met
=======================  ====================  ====================  ====================

Run 17's VDD point is run 15's cell at the north edge, 17 µm above the last
VDD feed row: the denser M7 straps moved the M6-to-M7 vias around it and it
read 7.22 mV, so the 4 µm pitch was dropped. Run 16's grid is the grade's
(commit de0fc16 sets it in flow/config_1188.mk). Its hold margin at FF, 3.2 ps
in shift, is 2.3 ps below the released layout's; sign-off judges it, and the
flow's hold margin stays at 10 ps.

Own checks on run 15
--------------------

These ran on run 15's routed database and the flow's SPEF (``make checks``
targets clock-report, clock-pairs, slvt-share and utilization)::

    PASS insertion clk_core: max 339.7 ps (limit 350), min 307.6, mean 319.1 over 12464 sinks at SS
    PASS insertion clk_div2: max 333.1 ps (limit 420), min 309.3, mean 318.8 over 148 sinks at SS
    PASS insertion clk_div4: max 374.7 ps (limit 420), min 350.2, mean 359.2 over 2168 sinks at SS
    PASS crossing skew clk_core clk_div4: 55.1 ps (limit 80) ... over 2248 register pairs at SS
    PASS setup clk_div2 to clk_core: worst slack 124.7 ps at SS
    PASS setup clk_div4 to clk_core: worst slack 118.0 ps at SS
    PASS hold clk_div4 to clk_core: worst slack 17.2 ps at FF
    PASS slvt_share: 1.02% of 73443 standard cells are SLVT (limit 35%)
    utilization: 55.4% of the core (11319 um2 of cells and taps, 7537 um2 of macros, core 34048 um2)
    PASS local_density: 61.8% in the 20 um bin at (62, 42) (limit 65%, 71 bins)

clk_core's insertion is 9 ps later than the released 330.6 ps, since the
clock script padded its root five times to keep clk_div4 within 40 ps of it at
the crossings. Divided-to-core setup within one core period keeps over 100 ps,
so no clock change was tried for it, and divided-to-core hold at FF (17.2 ps)
stays the bound on any later one.

Not run on these layouts: the hand-off views, the scan shift and reset
simulations, and the checks' refusals, which the release run makes.
