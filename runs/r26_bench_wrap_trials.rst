Run 26: the bench's new trials on all four configurations
=========================================================

Commit 60e87ec changes the bench's ``b2`` run at 512 points after release
1.4 (run 25, runs/r25_release_1_4.rst), which signed off with the bench of
b9da296. Review findings B1 and B6 said that no trial held a pair whose
window count differs from the new one, that the bound was not run with an
extra beat in its block, and that no net move over the bound was made in two
steps. Carrier 0 now runs at 12,000 with a weight scale of 2.6, so its loop
follows a delay step in a few blocks (at 5,000 and 1.0 it moved about 0.005
samples a block and never wrapped). A step of −0.6 samples wraps it up, a
move of 464 slots two blocks later must hold the earlier pair, and the
window step must come a block later. The one-step moves of 400 and 480 slots
were dropped.

Every sign-off step that reads the bench was run with sign-off 1.6d at 7
threads: design, bench, coverage and mutants of ``chan_512`` and ``chan``
(lock too) in the development build, and in the release clone of run 25,
moved to 60e87ec, the gate-level runs of all four, design, bench and mutants
of ``chan_1188`` and ``chan_lp``, and ``chan``'s faults. The layouts are run
25's. This is not a whole sign-off run, so it gives no verdict of its own.

Results
-------

==============  =====  ==========  =============  ============  =======  =======
Configuration   Bench  Gate-level  Lines / br. %  Mutants       Faults   Bench s
==============  =====  ==========  =============  ============  =======  =======
``chan``        pass   24 of 24    98.8 / 96.9    28/30, 18/20  5 of 5   24.5
``chan_1188``   pass   24 of 24    not run        28/30, 18/20  n/a      12.9
``chan_lp``     pass   24 of 24    not run        29/30, 18/20  n/a      15.2
``chan_512``    pass   24 of 24    98.8 / 97.2    28/30, 18/20  n/a      24.2
==============  =====  ==========  =============  ============  =======  =======

Every figure equals run 25's. At 256 points each of the twelve runs printed
what it printed in run 25, for ``chan``, ``chan_1188`` and ``chan_lp``, but
for the simulator's time and the source line of ``$finish`` (the file grew
by 67 lines); the new trials run only at 512 points. ``chan_512``'s ``b2``::

    b2: move of 416 slots in one step, block 9: pair of block 7, in time
    b2: move of 432 slots in one step, block 12: pair of block 10, in time
    b2: move of 448 slots in one step, block 15: pair of block 13, in time
    b2: move of 464 slots in one step, block 23: pair of block 19, held
    b2: wrap up in the update of block 21, window step 0 in block 23 and 1 in block 24
    b2: move of 432 slots in one step, block 26: pair of block 24, in time, extra beat in block 24
    b2: move of 480 slots in two steps (240 first), block 29: pair of block 25, held
    b2: move of 432 slots in two steps (208 first), block 32: pair of block 30, in time
    b2: measured loop latency L = 1585 to 1600 cycles (in time at a move of 448, held at 464)

Seen to fail
------------

On the 512-point RTL without eco/chan_512_slope_hold.patch the new bench
fails ``b2`` at the held move after the wrap, as the earlier one failed at
464 in run 24::

    FAIL  bench        16 of 17 items passed, 479 s
      fail run/test=b2: BENCH FAIL, after: ERROR at 126278543 ns (core edge 134168, test b2):
      beat differs from the model in block 23, carrier 0, first beat

The bench task that wrote the trials ran a scratch copy of the patched RTL
whose weighting pass takes the window count at a carrier's last slot, not its
first (the new count with the held slope). The earlier bench passed all
twelve runs on it; the new one failed ``b2`` with "beat differs from the
model in block 24, carrier 0, first beat". A scratch copy of the bench with
the wrap trial's move set to 448 slots (in time) tripped each of the trial's
own checks in turn. These scratch runs were made in that task's own build
folder and are not repeated by make.

Memory
------

``chan``'s faults step, with nothing else running, peaked at 37.2 GB of the
machine's 47 GB (sampled every 10 s).

Not checked
-----------

Only a wrap up is held across; a wrap down (a beat left out) is not run.
Which outcome each move gets comes from the model's fitted store delay; the
bound with an extra beat keeps about 15 cycles of it. Coverage was not run
again for ``chan_1188`` and ``chan_lp``, whose RTL runs the same bench code as
``chan``'s at 256 points.

CI
--

``.ci/run`` on a clean clone of commit 06b8045 (this record's first commit),
with an empty HOME, passed in 703 s (11.7 minutes), inside the 20-minute aim
on this machine: the released bench with coverage and mutants, the bench on
the low-power and 512-point RTL, and for each of the four configurations the
flow through placement, the floorplan check, early sign-off and the
equivalence of its placed netlist (EQUIVALENT, exit 0, four times).
