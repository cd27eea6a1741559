Runs 18 and 19: the 1.1875 GHz grade signed off, and release 1.2
================================================================

Run 18 built run 16's grid from the committed settings (commit de0fc16) in a
folder of its own with ``make GRADE=chan_1188 CPUS=0-6 THREADS=7
signoff-grade``. It gave run 16's layout again, database for database, and
ended in SIGNOFF PASS. Its hand-off step then stopped, because the rule for
the scan chain lengths named the released grade's checks folder; commit
d9590b2 mends that, and the grade's views were written and read back.

Run 19 is the release run. Commit d9590b2 was cloned into an empty folder and
built with ``make signoff CPUS=0-6 THREADS=7`` and an empty HOME, in 98
minutes: the released grade's flow took 6 minutes, its sign-off 43 and its
read-back and own checks 3, and the grade took about as long again. Both
grades ended in SIGNOFF PASS, both sets of hand-off views were read back, and
every own check and every refusal of ``checks-cases`` passed for both. Later
commits change only the documents and run records.

The released grade
------------------

``chan`` rebuilt run 14's layout: its 6_final.def has the same hash, and
``--record`` left its rows of runs/signoff.csv as they were::

    PASS  faults       5 of 5 items passed, 514 s
    figures: bench_block_cycles=1024 synth_cells=61206 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11439
      wire_length_um=3.8674e+05 power_mw=141.9 period_ns=0.94118 setup_slack_ns=0.057767 hold_slack_ns=0.005453
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS model within 0.3 ps of the flat timing (tolerance 2.0 ps)

Its own checks gave run 14's figures (runs/r13_release.rst).

The grade
---------

.. image:: r19_grade_layout.png
   :width: 600

.. image:: r19_grade_units.png
   :width: 600

The grade's routed layout, supply straps left out, and its placed cells and
SRAMs by unit. The floorplan is the released one.

::

    PASS  electrical   13 of 13 items passed, 455 s
    PASS  slack        36 of 36 items passed, 457 s
    PASS  drc          3 of 3 items passed, 1901 s
            note: 92350 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  rtl          7 of 7 items passed, 2039 s
            note: not a full proof: 770 of 47267 compare points rest on 20000 random cycles (u_ifft.g_stage[1]...
    PASS  mutants      2 of 2 items passed, 2143 s
    figures: bench_block_cycles=1024 synth_cells=63013 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11658
      wire_length_um=3.8966e+05 power_mw=158.41 period_ns=0.8421 setup_slack_ns=0.045099 hold_slack_ns=0.003184
    SIGNOFF PASS chan_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst drops are 5.82 mV on VDD at an SRAM clock buffer by the north edge
(172.4, 149.3) and 5.93 mV on VSS at ``u_fft/u_dl3``. The record check wrote
the grade's 14 figures to runs/signoff.csv for the first time, so it compared
nothing. The faults check has no entry in the grade's configuration: the five
review faults change the RTL, which the grade shares, and the released
configuration plants them. DRC left 92,350 markers in 14 stock-block rules
unjudged, against 75,096 in 12 for the released layout; those rules are the
check's own list, and the run was not repeated on other windows.

Own checks of the grade, on the routed database and the flow's SPEF::

    PASS insertion clk_core: max 297.7 ps (limit 350), min 274.7, mean 285.6 over 12464 sinks at SS
    PASS insertion clk_div2: max 288.4 ps (limit 420), min 272.3, mean 281.4 over 148 sinks at SS
    PASS insertion clk_div4: max 336.2 ps (limit 420), min 302.6, mean 311.5 over 2168 sinks at SS
    PASS skew clk_div4: 33.7 ps (limit 80) at SS
    PASS crossing skew clk_core clk_div4: 31.0 ps (limit 80) ... over 2248 register pairs at SS
    PASS hold clk_core to clk_div4: worst slack 17.2 ps at FF, from u_regs.lock_level[8] to u_timing.level[8]
    PASS hold clk_div4 to clk_core: worst slack 43.0 ps at FF
    PASS hold clk_div2 to clk_core: worst slack 52.2 ps at FF
    PASS slvt_share: 1.34% of 73000 standard cells are SLVT (limit 35%)
    utilization: 55.3% of the core (11294 um2 of cells and taps, 7537 um2 of macros, core 34048 um2)
    PASS local_density: 60.8% in the 20 um bin at (62, 42) (limit 65%, 71 bins)
    PASS scan_shift: 16 chains, 1026 shift cycles
    PASS reset_sim: control outputs known from 12 clk_core and 4 clk_cfg edges after reset on
    WORST setup chan_1188_func SS: 40.5 ps from u_fft.u_twiddle3.u_rom.cosine[9] to u_fft.u_twiddle3.g_tree[1].saved[20]
    RISK weight table read SS setup: 535.4 ps
    RISK phase accumulator loop SS setup: 171.2 ps
    WORST hold chan_1188_shift FF: 9.7 ps from scan_in[2] to u_input.u_ovl3.rdata[0]/SI
    PASS model within 0.3 ps of the flat timing (tolerance 2.0 ps)

The worst-path lines read the flow's SPEF, which puts setup 4.6 ps under
sign-off's own extraction (40.5 against 45.1 ps). The clk_core tree is 33 ps
shorter than run 15's, where the clock script had padded its root five times;
here the root took three pads, against five, and clk_div4 still lags clk_core
by at most 31 ps at the crossings.

==========================  ===============================  ===============================
Figure                      ``chan`` (runs 14 and 19)        ``chan_1188`` (run 19)
==========================  ===============================  ===============================
Setup at SS                 +57.8 ps                         +45.1 ps
Hold at FF                  +5.5 ps (shift), +6.1 ps (func)  +3.2 ps (shift), +9.4 ps (func)
IR drop VDD / VSS           6.18 / 6.59 mV                   5.82 / 5.93 mV
Power at the workload       141.9 mW (SRAMs 109.5)           158.4 mW (SRAMs 122.2)
Placed cells                70,634                           73,000
Insertion core/div2/div4    330.6 / 329.1 / 369.6 ps         297.7 / 288.4 / 336.2 ps
SLVT share                  0.81%                            1.34%
Coverage, lines / branches  98.8 / 96.9%                     98.8 / 96.9%
Mutants, all / control      28 of 30 / 18 of 20              28 of 30 / 18 of 20
==========================  ===============================  ===============================

The four surviving mutants are the released block's, with the arguments of
runs/r11_release.rst.

CI
--

``.ci/run`` on a clean clone of commit 903e414 with an empty HOME passed in
16 minutes, with 7 threads and a release run beside it on the other cores:
the bench, coverage and mutants once, then for each grade the flow through
placement, the floorplan check and its refusals, early sign-off and the
equivalence of the placed netlist with the RTL (both proved). An earlier CI
run on de0fc16 took 18 minutes in the same conditions, and one on 59b119a,
alone on the machine with the default 8 threads, 17 minutes.
