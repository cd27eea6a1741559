Run 07: core M5 straps at 2.7 µm, and the first clean whole sign-off
====================================================================

Commit 7eb1259 (run 06's design with the core's M5 straps at 2.7 µm instead of
5.4 µm) was built from synthesis to GDS at 7 threads. Global route had no
overflow, detailed route ended with no violation, and global-route setup slack
at SS was +32.9 ps on clk_core. It then went through ``signoff run
signoff/chan.toml --record``, whole, at 7 threads.

.. image:: layout.png
   :width: 480

Sign-off
--------

Every check passed except ir, which failed only on its pending row, since the
drop is now within the limit on both rails::

    PASS  slack        36 of 36 items passed, 443 s
    PASS  bench        17 of 17 items passed, 982 s
    PASS  coverage     3 of 3 items passed, 1149 s
    PASS  gatesim      24 of 24 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 1690 s
    FAIL  ir           2 of 3 items passed, 1394 s
            fail pending/drop/*: nothing fails under the pending row chan:ir:drop/*: remove the row
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=1024 synth_cells=59106 die_area_um2=34582 core_area_um2=32962 cell_area_um2=11071
      wire_length_um=3.6733e+05 power_mw=133.5 period_ns=0.94118 setup_slack_ns=0.04431 hold_slack_ns=0.003674
    SIGNOFF FAIL chan (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst drops are 6.34 mV on VDD (0.91%), at a clock buffer at a north row's
end beside a register file, and 6.03 mV on VSS, at the register file
u_fft.u_dl3. Run 08 repeats the whole sign-off on the same layout with no
pending row, and compares the recorded figures.

====================  ==============  ==============
Figure                Run 06          Run 07
====================  ==============  ==============
Setup slack, SS       +42.0 ps        +44.3 ps
Hold slack, FF        +0.9 ps         +3.7 ps
IR drop VDD           7.82 mV         6.34 mV
IR drop VSS           6.79 mV         6.03 mV
Placed cells          68,005          68,281
====================  ==============  ==============

The five surviving mutants are those of run 06, for the reasons given there;
the bars (26 of 30 over all modules, 14 of 20 in control logic) are met with
26 and 19.

Own checks
----------

The project's checks pass on this layout and refuse each bad input
(``make checks checks-cases`` on the routed database and netlist)::

    PASS insertion clk_core: max 287.5 ps (limit 350), min 267.4, mean 273.1 over 12050 sinks at SS
    PASS insertion clk_div2: max 283.6 ps (limit 420), min 255.6, mean 263.3 over 148 sinks at SS
    PASS insertion clk_div4: max 327.9 ps (limit 420), min 301.3, mean 307.1 over 2116 sinks at SS
    PASS skew clk_div2: 27.9 ps (limit 80) at SS
    PASS crossing skew clk_core clk_div4: 36.5 ps (limit 80) ... over 1348 register pairs at SS
    clock_pairs: no negative slack (worst: hold clk_div4 to clk_core 12.1 ps at FF)
    PASS slvt_share: 1.02% of 68281 standard cells are SLVT (limit 35%)
    utilization: 54.8% of the core (10754 um2 of cells and taps, 7303 um2 of macros, core 32962 um2)
    PASS local_density: 58.4% in the 20 um bin at (62, 82) (limit 65%, 68 bins)
    PASS scan_shift: 16 chains, 997 shift cycles
    PASS reset_sim: control outputs known from 12 clk_core and 4 clk_cfg edges after reset on

The FF corner of the clock and clock-pair checks reads the flow's single SPEF,
extracted with one set of RC rules, so it differs from the SS case only in the
cells' Liberty.
