Run 21: the low-power configuration's first layout and sign-off
===============================================================

Run 21 built ``chan_lp`` at commit 4f6659e (the patch of that commit, the
clock scripts and the configuration) in the development build folder with
``make GRADE=chan_lp cts``, then ``final images`` and ``signoff-grade``, all
with ``CPUS=8-14 THREADS=7``. It ended in **SIGNOFF PASS** at 89.2 mW against
the budget of 100 mW, with every released target held. The same layout is
what the release run rebuilds (runs/r22_release_1_3.rst). Later commits mark
the register file wrapper's test enable as unused where the wrapper is
ungated (the synthesized netlist is the same to the byte), mend the reset
check's netlist reader, and add a measurement of the power-recovery lever.

.. image:: r21_lp_layout.png
   :width: 600

.. image:: r21_lp_units.png
   :width: 600

The routed layout, supply straps left out, and the placed cells and SRAMs by
unit. The floorplan, pins and SRAM places are the released ones.

The released power, measured first
----------------------------------

``scripts/power_breakdown.py`` read run 20's sign-off of the released layout
(the same DEF as run 14's)::

    Power of build/signoff/chan: 141.9 mW over a workload of 70946 ns
      by class (sign-off figures):
        clock              7.13
        sequential        18.06
        combinational      7.18
        macro            109.54
      SRAMs: 109.54 = 82.54 from their views + 27.00 added by sign-off (18 SRAMs)
      standard cells: 32.37
    u_fft.u_dl1a.g_128.u_macro      fakeregfile_128x64  5.88 (internal 5.74, leakage 0.129)  rclk 50.0%  wclk 50.0%
    u_input.u_ovl0.g_128.u_macro    fakeregfile_128x64  4.42 (internal 4.29, leakage 0.129)  rclk  2.7%  wclk  3.1%
    u_reorder.u_buf0.g_128.u_macro  fakeregfile_128x64  3.70 (internal 3.57, leakage 0.129)  rclk  5.4%  wclk  2.7%
    u_spectrum.u_bank0.g_128.u_macro fakeram_256x128    2.99 (internal 2.86, leakage 0.129)  clk  13.6%
    u_weight.u_table.g_64.u_macro   fakeram_256x64      2.99 (internal 2.86, leakage 0.129)  clk   5.8%
    u_ifft.u_dl2.g_64.u_macro       fakeregfile_64x64   5.85 (internal 5.72, leakage 0.129)  rclk 100.0% wclk 100.0%

The views charge 2.86 mW for each clk_core clock pin whatever its enable
does. The enables' duties over the workload are those of the plan's RTL rates
(1 in 2 for the FFT lines, every cycle for the IFFT lines) where a port is
busy on every block, and about a fifth of the RTL rates elsewhere, because
the workload spends most of its time between blocks. From these duties the
gates should recover 52.4 mW (doc/plan.rst, "Low-power configuration").

The first placed run with the tree
----------------------------------

The clock script found the 29 gates and fed each from the nearest leaf's
net, 6.7 to 72.9 µm from that leaf (the overlap buffer's write gates sit far
from the few clk_div2 leaves, as the released buffers did). Measured on the
tree's database with estimated wires, before routing (``make macro-clocks``
and ``make clock-report``, derates off for insertion)::

    MACRO worst clk_core: 336.5 ps at SS (limit 350)     (an ungated IFFT pin; gated pins at most 331.7)
    MACRO worst clk_div2: 351.1 ps at SS (limit 420)
    MACRO worst clk_div4: 357.2 ps at SS (limit 420)
    PASS insertion clk_core: max 343.8 ps (limit 350), min 296.1, mean 303.6 over 12464 sinks at SS
    PASS skew clk_core: 47.6 ps (limit 80) at SS
    PASS skew clk_div2: 42.0 ps (limit 80) at SS, latest u_input.u_ovl1.g_128.u_macro/wclk
    PASS skew clk_div4: 22.4 ps (limit 80) at SS, latest u_reorder.u_buf0.g_128.u_macro/rclk

The least setup slack of a gate's enable was 278.3 ps at SS and the least
hold slack 61.6 ps at FF, with the mode's derates. The worst hold into an
SRAM's inputs was 11.6 ps at FF after the flow's hold repair at its 10 ps
margin. The review's case against a weak gate (P1) does not arise with
ICGx8DC: a gated pin lands where the released buffer put it, and the 350 ps
cap keeps 18.3 ps at the latest gated clk_core pin.

Routing and the ECO
-------------------

Global routing left no overflow in its final report (its last count before
the final iteration was 15 tracks), with setup at +30.8 ps at SS, so detailed
routing went ahead and left no violation. The ECO found 36 ends under its
margins, all hold at FF (worst 7.0 ps), and added 21 cells. The flow's
extraction then read setup +34.6 ps at SS and hold +10.2 ps at FF.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 852 s
    PASS  equiv        6 of 6 items passed, 901 s
    PASS  coverage     3 of 3 items passed, 2541 s
    PASS  bench        17 of 17 items passed, 2787 s
    PASS  power        4 of 4 items passed, 4070 s
    PASS  rtl          7 of 7 items passed, 4227 s
            note: not a full proof: 756 of 47297 compare points rest on 20000 random cycles (u_ifft...
    PASS  drc          3 of 3 items passed, 4505 s
            note: 75288 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 4587 s
    PASS  ir           2 of 2 items passed, 4670 s
    PASS  mutants      2 of 2 items passed, 4770 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_block_cycles=1024 synth_cells=61094 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11533
      wire_length_um=3.8466e+05 power_mw=89.234 period_ns=0.94118 setup_slack_ns=0.04334 hold_slack_ns=0.00502
    SIGNOFF PASS chan_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst drops are 5.53 mV on VDD and 6.47 mV on VSS, both at the IFFT's
ungated register file ``u_ifft.g_dl1.u_dl1`` by the north edge. The bench ran
on the patched RTL and the gate-level bench on both of its netlists. The
mutants' draw follows the released one, with one site that the patch adds (an
FFT line's gate enable held low, caught). Three of the
released block's four survivors survive here too (runs/r11_release.rst): the
inverted IFFT loop enable, the stuck reorder read select and the inverted
start of the last IFFT stage's control. The fourth, an inverted read clock at
the FFT's first register file, now inverts the gate's output and is caught by
``testmode``. Record wrote the configuration's 15 figures to
runs/signoff.csv for the first time, so it compared nothing.

Own checks on the routed database and the flow's SPEF::

    PASS insertion clk_core: max 339.9 ps (limit 350), min 291.1, mean 303.1 over 12464 sinks at SS
    PASS insertion clk_div2: max 345.9 ps (limit 420) at SS
    PASS insertion clk_div4: max 365.5 ps (limit 420) at SS
    PASS skew clk_core: 48.8 ps (limit 80) at SS
    PASS crossing skew clk_core clk_div4: 53.0 ps (limit 80) over 2248 register pairs at SS
    MACRO worst clk_core: 334.4 ps at SS (limit 350)     (ungated IFFT pin; gated pins at most 326.2)
    PASS hold clk_core to clk_div4: worst slack 21.0 ps at FF
    PASS hold clk_div2 to clk_core: worst slack 24.4 ps at FF
    PASS hold clk_div4 to clk_core: worst slack 23.5 ps at FF
    PASS slvt_share: 1.14% of 71710 standard cells are SLVT (limit 35%)
    utilization: 54.7% of the core (11071 um2 of cells and taps, 7537 um2 of macros, core 34048 um2)
    PASS local_density: 58.8% in the 20 um bin at (22, 42) (limit 65%, 71 bins)
    PASS scan_shift: 16 chains, 1026 shift cycles
    PASS reset_sim: enables and gated clocks of the 29 SRAM clock gates known from 12 clk_core edges on
    PASS model within 0.4 ps of the flat timing (tolerance 2.0 ps)

The least enable setup at a gate was 292.8 ps at SS, the least enable hold
63.7 ps at FF, and the worst hold into an SRAM 11.5 ps at FF. The reset check
on the routed netlist first failed, because the netlist writer puts an
instance's first pin on its own line and the check's reader found no gate;
commit 9a4ce34 reads both layouts, and the check then passed on the RTL and
the routed netlist. The clk_core insertion keeps 10.1 ps under its cap,
against 19.4 ps in the released layout, at a flop of the FFT's second delay
line (the gated SRAM pins stand lower).

Power
-----

==========================  ===================  ===================
Part (mW)                   ``chan`` (run 14)    ``chan_lp`` (run 21)
==========================  ===================  ===================
Power at the workload       141.9                89.2
SRAMs, from their views     82.5                 30.1
SRAMs, 1.5 mW each added    27.0                 27.0
Standard cells              32.4                 32.1
of which clock              7.13                 6.85
of which sequential         18.06                18.05
of which combinational      7.18                 7.21
The 29 SRAM clock gates     none                 0.19
==========================  ===================  ===================

The gates took 52.4 mW off the SRAMs, as the duties foretold, and cost
0.19 mW themselves. The IFFT's two lines keep their 11.7 mW. The block is
10.8 mW under its budget. Of its 89.2 mW, 30.1 mW rest on the SRAMs' views
and 27.0 mW are the requirement's addition. The views charge a disabled edge like an access, so the saving on silicon is
smaller.

The smaller levers
------------------

Each was measured against this layout on the same workload; none is kept,
because none gains enough to be worth its risk with 10.8 mW in hand.

.. list-table::
   :header-rows: 1

   * - Lever
     - How it was measured
     - Result
   * - Downsizing after routing
     - ``make GRADE=chan_lp recover-experiment``: the layout tool's recovery
       round on the routed design within the ECO's margins (20 ps setup,
       10 ps hold at FF, both modes), hold repaired again, then sign-off's
       power, slack and electrical checks on its own final database
     - 3,941 cells resized (1,840 smaller, 1,543 to a higher threshold, 558
       larger), 89.156 mW against 89.234 (0.08 mW), setup +33.7 ps against
       +43.3 and hold +5.0 ps at FF, all passing. Not kept: the gain is under
       a tenth of a percent and costs 9.6 ps of setup.
   * - Gates on register groups
     - ``scripts/gating_estimate.py`` on this run's activity: words of eight
       or more enable flops whose busiest bit changes on under half of the
       cycles
     - 101 words, 2,106 flops, at most 1.94 mW (an upper bound: the flops'
       whole internal power less the gate, at the busiest bit's rate). Not
       tried, since each word needs an RTL gate and its review.
   * - Clock-tree buffers
     - the tree's cells in power/instances.tsv
     - 6.67 mW in all, of which 4.64 mW switch the flops' clock pins and the
       wires, which fewer buffers do not change, and 2.01 mW internal to the
       buffers. Not tried.

The patch read
--------------

The patch was read by a reviewer who had no part in it, with the plan, the
released RTL and the SRAM models (doc/design_review.rst, L1 to L3). Beside
reading it, that review ran the locked bench on the patched RTL in Verilator
(12 of 12 passed) and a four-state run of about 38,400 clk_core edges through
reset, traffic, scan_en changing with the clocks running and a shift with one
capture. Every gate passed exactly the edges at which its enable or scan_en
had been high, never glitched, and was open on every edge in ``shift``. Over
the same stimulus the released and the patched RTL gave the same east
outputs and SRAM read registers on all 38,367 cycles. It found no change of
function; its three findings are the minor and note rows L1 to L3.

What was not checked
--------------------

The power and the drop rest on the SRAMs' typical-only views. No register
group got a gate, and the clock tree was not rebuilt for power. The ECO's
margins are the released ones, and the hold left at FF (5.0 ps in ``shift``)
is the same order as the released block's 5.5 ps.
