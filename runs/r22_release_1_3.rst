Run 22: release 1.3 from a clean checkout
=========================================

Commit 0beff5c was cloned into an empty folder and built with ``make signoff
CPUS=0-6 THREADS=7`` and an empty HOME. On this machine of 15 cores the
target ran ``chan`` and then ``chan_1188`` on cores 0 to 6, and ``chan_lp``
beside them on cores 8 to 14, each at 7 threads. All three built to GDS, the
timing ECO included, and all three ended in **SIGNOFF PASS** with their
earlier figures. Their hand-off views were written and read back (within
0.3 ps of the flat timing for the released grades, 0.4 ps for ``chan_lp``),
and every own check and every refusal of ``checks-cases`` passed. The run
ended at 09:10 with exit 2, for the reason below.

Each configuration's step failed all the same. After each sign-off the power
breakdown printed its tables and passed, but the copy that ``tee`` writes to
``build/checks*/power.txt`` failed, because in a clean build that folder is
made only by the checks that come after it, and the step's status with it.
Commit 4e7eba4 makes the folder first. It changes no result. Run 23
(runs/r23_release_1_3.rst) ran the release again with it, from a clean
checkout of commit 797b21c, and its make steps ended without error.

The clone stood where no locked files lie beside it, so sign-off's lock
check had nothing to compare (N/A); ``signoff lock`` in the working tree at
the same commit passed (34 files, no pending row).

Layouts
-------

``chan`` rebuilt run 14's layout and ``chan_lp`` run 21's, DEF for DEF
(sha256 1507f71dd0b00cc3... and a6fe1039b682ca0c...), and ``chan_1188``
rebuilt run 19's (bfa139f497a3c53f...). ``--record`` left runs/signoff.csv as
it was for all three. The clock scripts changed for the low-power
configuration's gates since release 1.2; the released grades take none of the
new branches, and their layouts show it.

Sign-off
--------

``chan`` (released lane, 2,643 s to the faults check)::

    PASS  faults       5 of 5 items passed, 2643 s
    figures: bench_block_cycles=1024 synth_cells=61206 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11439
      wire_length_um=3.8674e+05 power_mw=141.9 period_ns=0.94118 setup_slack_ns=0.057767 hold_slack_ns=0.005453
    SIGNOFF PASS chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``chan_lp`` (its own lane, 4,306 s)::

    PASS  slack        36 of 36 items passed, 556 s
    PASS  power        4 of 4 items passed, 2175 s
    PASS  bench        17 of 17 items passed, 2803 s
    PASS  coverage     3 of 3 items passed, 2832 s
    PASS  rtl          7 of 7 items passed, 3611 s
    PASS  drc          3 of 3 items passed, 4066 s
    PASS  gatesim      24 of 24 items passed, 4088 s
    PASS  ir           2 of 2 items passed, 4102 s
    PASS  mutants      2 of 2 items passed, 4306 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_block_cycles=1024 synth_cells=61094 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11533
      wire_length_um=3.8466e+05 power_mw=89.234 period_ns=0.94118 setup_slack_ns=0.04334 hold_slack_ns=0.00502
    SIGNOFF PASS chan_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``chan_1188`` ended with ``SIGNOFF PASS chan_1188: 27 passed`` and run 19's
figures (power_mw=158.41, setup_slack_ns=0.045099, hold_slack_ns=0.003184).
Every figure of each configuration equals its earlier run's: run 14 for
``chan``, run 19 for ``chan_1188`` and run 21 for ``chan_lp``
(runs/r21_low_power.rst has ``chan_lp``'s own checks, which this run
repeated: insertion 339.9 / 345.9 / 365.5 ps at SS, the 29 gates' enables and
gated clocks known after reset on the RTL and the routed netlist, 16 chains
shifted, the Liberty model within 0.4 ps of the flat timing).

Time and memory
---------------

The flow of each configuration took about 6 minutes. ``chan_lp`` signed off
in 72 minutes (4,306 s) beside ``chan``, whose sign-off started at 05:18 and
gave its verdict at 07:14, and ``chan_1188``'s started after ``chan``'s own
checks, at about 07:35. Memory peaked at 34.7 GB with both sign-offs
running. ``chan``'s faults step builds five simulator models at once, about
7 GB each; it came after ``chan_lp``'s sign-off had ended, but a second job
started beside it (a second clean run of ``chan_lp`` with the fix above)
brought the machine to its 48 GB, and that job was stopped. Where the lanes
meet at that step on a machine of 48 GB, the release can run out of memory.

CI
--


CI's three lanes were run on a clean clone of commit 4e7eba4 with an empty
HOME while ``chan_1188``'s sign-off took cores 0 to 6, so only the two lanes
whose cores were free ran, with ``make ci CI_LANES="layout:7-10:4
lp:11-14:4"``: the released grades' flow through placement with the
floorplan check and its refusals, early sign-off and equivalence, and
``chan_lp``'s bench on the patched RTL (17 of 17, 608 s) followed by the same
layout checks. Both lanes passed in 1,213 s (20 minutes), and all three
placed netlists were proved equal to their RTL. The third lane, the released
bench with coverage and mutants, is unchanged since run 20's CI, where it took
about 17 minutes on cores 0 to 6; run 22's ``chan`` sign-off ran the same
items and passed. So a whole CI run should take about 20 minutes here, which
the landing check at this stop measures.
