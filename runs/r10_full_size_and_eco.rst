Run 10: the full-size layout, the timing ECO, and the window adjustment
========================================================================

Two layouts were built from synthesis to GDS with the same scripts: commit
d17fbb3, the RTL of run 07 with ``IFFT_MAX_POINTS`` back at 256 and the 18th
SRAM (``u_ifft/u_dl1``) at the north edge, at 7 threads; and commit eb859a5,
which adds the window adjustment of review case C2, at 4 threads. The second
went through a whole sign-off with the bench of run 07, so that the layout
checks could be read before the bench was brought up to the new
specification.

Size
----

=========================  ==============  ==============  ==============
Figure                     Run 07 (128)    d17fbb3 (256)   eb859a5 (256)
=========================  ==============  ==============  ==============
Synthesized cells          59,106          60,390          60,960
Registers                  not recorded    14,675          14,875
Die                        227.07×152.82   229.50×154.44   230.31×154.98
Die area                   34,582 µm²      35,444 µm²      35,693 µm²
Setup at global route, SS  +32.9 ps        +36.4 ps        +30.8 ps
Overflow, router DRC       0, 0            0, 0            0, 0
=========================  ==============  ==============  ==============

The outline script kept 54% starting utilization, and the 256-point die of
eb859a5 is 35,693 µm², under the locked goal of 36,000 µm². The window
adjustment added 570 cells, most in the reorder, the weighting unit and the
register file.

Timing ECO
----------

The ECO stage (``make eco``) was first run on d17fbb3's routed database. Its
extraction found 23 ends under the margins, all of them hold ends at FF or a
scan chain's head in shift::

    hold   fast                1.3       10       11
              1.3  u_ifft.g_stage[2].g_flop_delay.u_delay.line[15][21]$_DFF_P_/SI
              4.6  u_fft.u_dl3.rdata[0]$_DFF_P_/SI
    hold   shift_fast         -2.5       10       11
             -2.5  u_ifft.g_stage[2].g_flop_delay.u_delay.line[15][21]$_DFF_P_/SI

The first of these is the head of chain 11, fed from ``scan_in[11]``; the
others are scan paths between neighbouring flops and input ports. Their clock
pins sit on one leaf or two of one tree with under 30 ps of skew, so the tree
is not at fault: these are short data paths that the flow's hold repair judged
on estimated wires. The fix belongs in repair on extracted wires, which the ECO
now does. The repair first padded every end near the margin as well and took
1,499 buffers for 11 ends; with ``-hold_missed_only`` it took 11 buffers,
routed them with no violation, and left hold at 10.1 ps at FF in both modes.
On eb859a5 it found 13 ends and added 7 cells.

Sign-off of eb859a5
-------------------

Every layout check passed; the bench, gate-level simulation and mutants
failed because the bench still expected a repeated or skipped symbol at each
wrap, and the record because the figures moved::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  routing      6 of 6 items passed, 1335 s
    FAIL  bench        14 of 17 items passed, 1434 s
    figures: synth_cells=60960 die_area_um2=35693 core_area_um2=34048 cell_area_um2=11399
      power_mw=141.89 setup_slack_ns=0.047356 hold_slack_ns=0.005104

Setup was +47.4 ps at SS and hold +5.1 ps at FF, at the head of chain 11 in
shift, where the flow's extraction read 10.4 ps after the ECO. Sign-off's
extraction reads hold about 5 ps lower than the flow's at the same ends. An ECO
aimed at 15 ps of hold on the same routed database put 1,909 ends under that
margin and added 965 buffers, and sign-off's hold rose only to +7.8 ps, at an
SRAM's write mask in func at FF. The ECO therefore keeps the flow's margins,
20 ps of setup and 10 ps of hold (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).
The IR drop was 6.51 mV on VDD, at the SRAM clock buffer by the north edge at
x = 63.5 µm, and 6.58 mV on VSS at ``u_ifft/u_dl1``, the new SRAM, against
7 mV. Power at the workload was 141.9 mW.

Not judged here: the bench, coverage and mutants, which the bench's update
decides, and the own checks, which run on the release layout.
