Runs 08 and 09: SIGNOFF PASS, and the release from a clean checkout
===================================================================

Run 08 repeated the whole sign-off on run 07's layout at commit 0dbbb6e, with
signoff/pending empty and run 07's figures recorded in runs/signoff.csv
(``signoff run signoff/chan.toml``, 7 threads)::

    PASS  slack        36 of 36 items passed, 951 s
    PASS  gatesim      24 of 24 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1826 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply are the frozen table (no ECO yet), antennas (the
kit has no antenna rules), rebuilt views and hardened levels (the block has no
hardened macro of its own) and listed faults (none).

Run 09 was ``make signoff CPUS=8-14 THREADS=7`` from a clean clone of commit
ed3c8bf with an empty HOME: every stage from synthesis to GDS, the whole
sign-off with ``--record``, the hand-off views and the project's own checks, in
36 minutes (with run 08 on the other cores). It ended in SIGNOFF PASS (28
passed; record not applicable, since ``--record`` writes it), and wrote the
same figures to runs/signoff.csv as run 07, so the flow repeats exactly at a
fixed thread count. The hand-off views (GDS, LEF abstract, Liberty at SS and
FF, netlist, SPEF, SDC of each mode and the clocks' insertion delay at the port
registers) were written, and every own check passed.
