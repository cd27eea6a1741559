Run 25: release 1.4 from a clean checkout
=========================================

Commit b9da296 was cloned into an empty folder, placed so that sign-off's
lock check could compare the locked files, and built with ``make signoff``
and an empty HOME, started at 05:01:56. On this 15-core machine the target
ran two lanes at 7 threads each: ``chan`` and then ``chan_1188`` on cores 0
to 6, ``chan_lp`` and then ``chan_512`` on cores 8 to 14, with the lock that
keeps every other sign-off from running beside ``chan``'s. It ended at
07:41:01, after 159 minutes, with exit 0 and no ``make: ***`` line in the
log. All four configurations ended in **SIGNOFF PASS**, sign-off's lock
check passed for each (2 of 2 items, the bench being no longer locked), every
one of the project's own checks and refusals passed, and the clone's tree
stayed clean: ``--record`` left runs/signoff.csv as it was, ``chan_512``'s
rows (written by run 24) included.

Layouts
-------

==============  ==========================  ====================================
Configuration   DEF sha256 (first 16)       Layout of
==============  ==========================  ====================================
``chan``        1507f71dd0b00cc3            run 14, as in runs 19, 20, 22, 23
``chan_1188``   bfa139f497a3c53f            run 19, as in runs 20, 22, 23
``chan_lp``     a6fe1039b682ca0c            run 21, as in runs 22, 23
``chan_512``    5546683c7a187868            run 24 (see below)
==============  ==========================  ====================================

Run 24's DEF hash was not recorded, so ``chan_512``'s layout is compared
through its picture and figures: the flow's pictures of the routed layout and
of its units came out byte for byte as runs/r24_wideband_layout.png and
runs/r24_wideband_units.png (sha256 68896747c00a7792 and b3b5e6af08f50830),
and every figure that sign-off records is the one run 24 recorded.

.. image:: r24_wideband_layout.png
   :width: 600

Sign-off
--------

Excerpts of the log (``note`` lines left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 934 s
    figures: bench_block_cycles=1024 synth_cells=61206 ... power_mw=141.9
      period_ns=0.94118 setup_slack_ns=0.057767 hold_slack_ns=0.005453
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    figures: bench_block_cycles=1024 synth_cells=63013 ... power_mw=158.41
      period_ns=0.8421 setup_slack_ns=0.045099 hold_slack_ns=0.003184
    SIGNOFF PASS chan_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_block_cycles=1024 synth_cells=61094 ... power_mw=89.234
      period_ns=0.94118 setup_slack_ns=0.04334 hold_slack_ns=0.00502 logic_power_mw=32.112
    SIGNOFF PASS chan_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  bench        17 of 17 items passed, 1525 s
    PASS  gatesim      24 of 24 items passed, 2069 s
    PASS  mutants      2 of 2 items passed, 2330 s
    figures: bench_block_cycles=1024 bench_widest_mbaud=132.81 synth_cells=67408 die_area_um2=37987
      ... power_mw=151.73 period_ns=0.94118 setup_slack_ns=0.049974 hold_slack_ns=0.00489
    SIGNOFF PASS chan_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bench figures from the reports: lines and branches 98.8 / 96.9% for the three
256-point configurations and 98.8 / 97.2% for ``chan_512``; mutants 28 of 30
and 18 of 20 control mutants, 29 of 30 for ``chan_lp``. The twelve bench runs
took 20.3, 16.0, 19.1 and 21.0 s together (``rtl_simulation_s``, ``chan``,
``chan_1188``, ``chan_lp``, ``chan_512``) of the 40 s allowed.

The bench in this run is commit b9da296's. The trials added to ``b2`` after
it were run on all four configurations in run 26
(runs/r26_bench_wrap_trials.rst).

Own checks
----------

``chan_512``'s own checks gave run 24's figures, for example::

    PASS insertion clk_core: max 307.7 ps (limit 350), min 275.7, mean 287.5 over 13387 sinks at SS
    PASS crossing skew clk_core clk_div4: 37.3 ps (limit 80) ... over 5299 register pairs at SS
    PASS slvt_share: 1.17% of 77285 standard cells are SLVT (limit 35%)
    PASS scan_shift: 16 chains, 1084 shift cycles
    PASS reset_sim: control outputs known from 12 clk_core and 4 clk_cfg edges after reset on

The hand-off views were written and read back within 0.3 ps of the flat
timing for ``chan``, ``chan_1188`` and ``chan_512`` and 0.4 ps for
``chan_lp`` (tolerance 2.0 ps). Each power breakdown passed, and every
refusal case of ``checks-cases`` passed for each configuration.

Time and memory
---------------

=============  =============  ================  ==========  ===============
Configuration  Layout done    Sign-off started  Finished    Sampled peak
=============  =============  ================  ==========  ===============
``chan``       05:09:24       05:09:24          06:06:38    16.3 GB
``chan_lp``    05:09:26       06:06:38          06:47:15    21.1 GB
``chan_1188``  06:14:20       06:14:20          06:58:07    20.2 GB
``chan_512``   06:58:22       06:58:22          07:40:58    20.6 GB
=============  =============  ================  ==========  ===============

Each flow to GDS took 7 to 11 minutes. The lock did its work: ``chan_lp``
finished its layout at 05:09 and waited until ``chan``'s sign-off ended at
06:06, and nothing of the release ran beside ``chan``'s sign-off.

The machine's used memory peaked at 46.8 GB of 47 GB at 05:54:27, during
``chan``'s faults step, and fell to 20 GB a minute later. Besides the release
only a testbench task ran then, building and running the bench on core 7
outside make (a few GB at most). So ``chan``'s sign-off alone comes within a
few GB of this machine's memory, and the two lanes' design does not give the
room that finding D2 asks for. With ``chan_lp`` and ``chan_1188`` signing off
side by side the machine peaked at 42.7 GB (06:19:08). Run 26 ran
``chan``'s faults step with nothing beside it at 37.2 GB, so in run 25 the
step met ``chan``'s other sign-off steps, which the processes named for
``chan`` put at about 9 GB.

The configuration column is short of the truth: the sampler counted a
process only where its own environment named the configuration, and
sign-off starts its tools with an environment of its own, so in the minutes
before the peak the processes counted for ``chan`` summed to 9.4 GB while
the machine rose from 20 to 46.8 GB. Commit 4a15b6e counts each process for
its nearest ancestor's configuration; it has not been measured in a release
run yet.

Not done
--------

``chan_512``'s DEF could not be compared with run 24's by hash (see
Layouts). The per-configuration memory figures are undercounts (above).
