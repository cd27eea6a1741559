Run 23: release 1.3 from a clean checkout, to exit 0
====================================================

Commit 797b21c, which differs from release 1.3's first commit 0beff5c only
in commit 4e7eba4's one line of the Makefile and in documents and run records,
was cloned into an empty folder, placed so that sign-off's lock check could
compare the locked files (in run 22 it could not), and built with ``make signoff CPUS=0-6 THREADS=7`` and an empty HOME, started at 09:53. As in
run 22 (runs/r22_release_1_3.rst) the target ran ``chan`` and then
``chan_1188`` on cores 0 to 6, and ``chan_lp`` beside them on cores 8 to 14,
each at 7 threads, with sign-off 1.6d. It ended at 13:35, after 201.7
minutes, with no make error: the log holds no ``make: ***`` line, where run
22's had one for each configuration's step and one for the target. (The
status itself was not printed by the shell that started the run; a failed
step prints that line.) All three configurations ended in **SIGNOFF PASS**,
sign-off's lock check passed for each (3 of 3 items), every one of the
project's own checks and refusals passed, and the clone's tree stayed clean:
``--record`` left runs/signoff.csv as it was.

Layouts
-------

Each configuration rebuilt its earlier layout to the last byte of its DEF:

==============  ==========================  =====================
Configuration   DEF sha256 (first 16)       Layout of
==============  ==========================  =====================
``chan``        1507f71dd0b00cc3            run 14 (runs/layout.png)
``chan_1188``   bfa139f497a3c53f            run 19 (runs/r19_grade_layout.png)
``chan_lp``     a6fe1039b682ca0c            run 21 (runs/r21_lp_layout.png)
==============  ==========================  =====================

The pictures of those runs show these layouts; none was drawn again.

Sign-off
--------

Excerpts of the log (``note`` lines left out)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       5 of 5 items passed, 1714 s
    figures: bench_block_cycles=1024 synth_cells=61206 ... power_mw=141.9
      period_ns=0.94118 setup_slack_ns=0.057767 hold_slack_ns=0.005453
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 4054 s
    figures: bench_block_cycles=1024 synth_cells=63013 ... power_mw=158.41
      period_ns=0.8421 setup_slack_ns=0.045099 hold_slack_ns=0.003184
    SIGNOFF PASS chan_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4130 s
    figures: bench_block_cycles=1024 synth_cells=61094 ... power_mw=89.234
      period_ns=0.94118 setup_slack_ns=0.04334 hold_slack_ns=0.00502 logic_power_mw=32.112
    SIGNOFF PASS chan_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each figure equals its configuration's earlier run: run 14 for ``chan``, run
19 for ``chan_1188`` and run 21 for ``chan_lp``. With the lock check now
judged, each configuration passed one item more than in run 22.

Own checks
----------

Each configuration's power breakdown passed and its copy was written to its
checks folder (the step that failed in run 22). The own clock checks gave
the earlier figures, for example ``chan`` at SS::

    PASS insertion clk_core: max 330.6 ps (limit 350), min 303.8, mean 311.7 over 12464 sinks at SS
    PASS crossing skew clk_core clk_div4: 41.7 ps (limit 80) ... over 2248 register pairs at SS
    PASS slvt_share: 0.81% of 70634 standard cells are SLVT (limit 35%)

and ``chan_lp``'s four-state reset simulation::

    PASS reset_sim: enables and gated clocks of the 29 SRAM clock gates known from 12 clk_core edges on

The hand-off views were written and read back: ``PASS model within 0.3 ps
of the flat timing`` for ``chan`` and ``chan_1188``, 0.4 ps for
``chan_lp`` (tolerance 2.0 ps). Every refusal case of ``checks-cases``
passed for each configuration.

Time and memory
---------------

Each flow to GDS took about 11 minutes. ``chan``'s sign-off started at 10:04
and ended with its faults step at 11:41; ``chan_lp``'s ran from 10:04 to
11:13 and its own checks to 11:20; ``chan_1188``'s started at 12:01 and its
own checks ended at 13:35. Memory, sampled each minute, peaked at 43.9 GB at
11:23, while ``chan``'s faults step (five simulator models) ran beside
``chan_lp``'s own checks. That is 3 GB under the 47 GB that this machine
reports: the two lanes fit, but with less room than run 22's 34.7 GB
suggested, and nothing else may run beside them.

CI
--

The landing check of commit 797b21c ran the README's test command (``make
ci``, all three lanes) on a clean checkout and passed in 1,052 s. After this
record's documents were written, ``.ci/run`` ran on a clean clone of commit
b68a981 (the same build files) with an empty HOME: all three lanes passed in
840 s (14.0 minutes): the released bench with coverage and mutants on cores
0 to 6, the released grades' flow through placement with the floorplan check,
early sign-off and equivalence on 7 to 10, and ``chan_lp``'s bench on the
patched RTL and the same layout checks on 11 to 14; each placed netlist was
proved equal to its RTL (exit 0).
