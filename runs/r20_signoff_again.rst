Run 20: both grades signed off again, and where the flow's hold figure parts from sign-off's
============================================================================================

Run 20 repeated the release run on the sign-off command as installed on this
machine (version 1.6d), whose notes on closing a block were corrected after
release 1.2 was built. It ran ``make signoff CPUS=0-6 THREADS=7`` with an
empty HOME in a checkout of commit 0070d6c whose build folder was empty, so
every stage of both grades was built again from the committed files. It took
195 minutes, from 21:23 to 00:38, against run 19's 98: the sign-off steps of
each grade took about one and a half times as long as in run 19, with the
measurements below and a CI run on the other cores.

Both grades ended in SIGNOFF PASS, both sets of hand-off views were written
and read back, and every own check and every refusal of ``checks-cases``
passed for both. Each grade gave run 19's figures to the last digit, and
``--record`` left runs/signoff.csv as it was. The pictures that run 20 drew of
the routed layouts are byte for byte the committed ones (runs/layout.png for
``chan``, runs/r19_grade_layout.png and runs/r19_grade_units.png for the
grade). The routed DEFs' SHA-256, for later runs to compare, are
``1507f71dd0b00cc3...`` for ``chan`` and ``bfa139f497a3c53f...`` for the
grade.

``chan``::

    PASS  faults       5 of 5 items passed, 925 s
    figures: bench_block_cycles=1024 synth_cells=61206 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11439
      wire_length_um=3.8674e+05 power_mw=141.9 period_ns=0.94118 setup_slack_ns=0.057767 hold_slack_ns=0.005453
      timed_endpoints=63498 exceptions=10 excepted_endpoints=178 max_delays_ns=0.94118
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The grade::

    PASS  ir           2 of 2 items passed, 3693 s
    PASS  gatesim      24 of 24 items passed, 3876 s
    PASS  drc          3 of 3 items passed, 3891 s
            note: 92350 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4106 s
    figures: bench_block_cycles=1024 synth_cells=63013 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11658
      wire_length_um=3.8966e+05 power_mw=158.41 period_ns=0.8421 setup_slack_ns=0.045099 hold_slack_ns=0.003184
      timed_endpoints=63504 exceptions=10 excepted_endpoints=182 max_delays_ns=0.8421
    SIGNOFF PASS chan_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every line of the grade's own checks that run 19's record quotes
(runs/r19_release_1_2.rst) came out the same in run 20, among them::

    PASS hold clk_core to clk_div4: worst slack 17.2 ps at FF, from u_regs.lock_level[8]$_DFFE_PP_/QN to u_timing.level[8]$_DFFE_PP_/D
    PASS slvt_share: 1.34% of 73000 standard cells are SLVT (limit 35%)
    PASS local_density: 60.8% in the 20 um bin at (62, 42) (limit 65%, 71 bins)
    PASS scan_shift: 16 chains, 1026 shift cycles
    PASS model within 0.3 ps of the flat timing (tolerance 2.0 ps)

The corrected notes against this flow
-------------------------------------

The notes now say that a block's timing views must be written in a session of
their own for each corner, since with several corners loaded the fast view
takes the slow corner's clock-to-output and hides hold misses at the top, and
that the views must come from an SDC without ``set_driving_cell``. The
hand-off rule has written each Liberty model in its own session, with one
corner's libraries loaded and from a copy of the functional SDC without the
driving cell, since release 1.0 (``$(HANDOFF_DIR)/chan_%.lib`` in the
Makefile, ``flow/handoff_views.tcl``), and the read-back compares each model
with a flat session of the same corner. No 'tool:' row stands in
signoff/pending for either grade, so none was to be tried again.

The own clock checks, the worst-path lines and the measurements below each
load one corner. The ECO's session loads four scenes (both modes at SS and
FF); on the grade's routed layout its worst func hold at FF, 10.1 ps, equals
that of a session with the FF corner alone on the flow's SPEF.

Hold at FF: the flow's view and sign-off's
------------------------------------------

The ECO leaves every end at 10 ps of hold or more in its own view, but sign-off
reads the grade's worst hold at FF as 3.2 ps, in shift, at the head of chain 2
(``scan_in[2]`` to ``u_input.u_ovl3.rdata[0]``), and the released block's as
5.5 ps. Two causes part the figures, measured on the grade's routed layout
(``make hold-margins`` and ``make spef-compare``, commit 3a56e3b) with the
flow's SPEF and with the SPEF that sign-off extracted in a ``--only slack``
run of the same layout:

- Extraction. The layout tool's extraction puts more capacitance on the wires
  than sign-off's does from the same rules: 64,516 fF against 57,733 fF in
  all, 8.9% more on the median net above 2 fF, 28.6% more on the clock nets,
  and up to 60% more on the clock tree's upper nets (55.2 against 34.4 fF on
  ``clknet_2_0__f__1863_``). The flow's timing is therefore pessimistic for
  setup (40.5 ps at SS on its SPEF, 45.1 ps at sign-off) and optimistic for
  hold. With sign-off's SPEF in place of the flow's, a one-corner session
  reads the worst shift hold at FF as 6.8 ps instead of 9.7 ps, and the worst
  func hold as 9.4 ps instead of 10.1 ps, which is sign-off's figure for func.
- The port budget's reference register. ``scan_in[2]``'s hold is timed
  against the register that ``at_mean_arrival`` chooses. In the layout tool's
  session that register's clock arrives at 167.3 ps; in sign-off's, the
  register it chose (``u_ifft.g_stage[4].u_butterfly.out_data[7]``) at
  163.8 ps. The data path is the same 59.8 ps in both, so the port end reads
  3.5 ps less in sign-off, 3.2 ps against 6.8 ps.

The released block shows the same extraction gap: on its routed layout the
worst hold at FF is 10.1 ps on the flow's SPEF and 6.2 ps on sign-off's in
both modes, with 8.7% more capacitance on the median net in the flow's.

A larger ECO margin would close the gap only by padding the wall of ends that
the tree step's hold repair leaves just above its own 10 ps margin. In
sign-off's extraction the grade has, at FF, under each margin:

======  ==========  ===========
Under   func ends   shift ends
======  ==========  ===========
10 ps   9           11
13 ps   477         449
15 ps   1,373       1,310
17 ps   2,903       2,822
======  ==========  ===========

Run 10 (runs/r10_full_size_and_eco.rst) aimed the released block's ECO at
15 ps: 965 buffers raised sign-off's hold from 5.1 to 7.8 ps. Both grades
therefore keep the 10 ps margin; the grade's 3.2 ps at FF stays listed in the
README as its weakest figure, with these causes.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed on commit 3a56e3b in
32 minutes, beside run 20's last hour, and on commit 301f0c3 alone on the
machine in 29 minutes, of which the bench, coverage and mutants took 15 before
the layout half began. Commit 25bd594 runs the two halves side by side on
cores of their own on a machine of 15 cores or more (the bench half on cores 0
to 6 at 7 threads, the layout half on cores 7 to 14 at the default 8); CI on
a clean clone of it passed in 17 minutes. With a sign-off command that fails,
``make ci`` failed (exit 2) although the layout half had nothing to do.
