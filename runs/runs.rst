Runs
====

=========================  ==================  =========  ========  ==========  ========  ===  ===================
Run                        Stage reached       WNS (ps)   TNS (ps)  Hold (ps)   Overflow  DRC  Area
=========================  ==================  =========  ========  ==========  ========  ===  ===================
r01_first_synthesis        netlist             +13 est.   0         not timed   n/a       n/a  9,368 µm² of cells
r02_first_placement        placed              +52.0      0         not judged  n/a       n/a  54.7% of 33,804 µm²
r03_clock_trees_and_route  routed              +43.0 grt  0         +10.0 grt   0         0    56% of 33,078 µm²
r04_first_signoff          sign-off, 6 failed  +52.4      0         -6.4 FF     0         0    11,178 µm² of cells
r05_hold_fix_signoff       sign-off, 4 open    +44.8      0         +7.9 FF     0         0    11,110 µm² of cells
r06_reset_fix_and_grid     sign-off, IR open   +42.0      0         +0.9 FF     0         0    11,044 µm² of cells
r07_m5_pitch_signoff       all met, row stale  +44.3      0         +3.7 FF     0         0    11,071 µm² of cells
r08_signoff_pass           SIGNOFF PASS        +44.3      0         +3.7 FF     0         0    11,071 µm² of cells
r09 (in r08_signoff_pass)  SIGNOFF PASS        +44.3      0         +3.7 FF     0         0    11,071 µm² of cells
r10_full_size_and_eco      sign-off, 5 failed  +47.4      0         +5.1 FF     0         0    11,399 µm² of cells
r11_release                sign-off, IR VDD    +47.7      0         +6.7 FF     0         0    11,460 µm² of cells
r12_release                SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r13_release (run 13)       SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r13_release (run 14)       SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r15 (run 15, chan_1188)    sign-off, 1 failed  +46.4      0         +6.1 FF     7         0    11,718 µm² of cells
r15 (run 16, chan_1188)    ir, slack, limits   +45.1      0         +3.2 FF     3         0    not measured
r15 (run 17, chan_1188)    ir failed           +42.2      0         +8.6 FF     3         0    not measured
r19 (run 18, chan_1188)    SIGNOFF PASS        +45.1      0         +3.2 FF     3         0    11,658 µm² of cells
r19 (run 19, chan)         SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r19 (run 19, chan_1188)    SIGNOFF PASS        +45.1      0         +3.2 FF     3         0    11,658 µm² of cells
r20 (run 20, chan)         SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r20 (run 20, chan_1188)    SIGNOFF PASS        +45.1      0         +3.2 FF     3         0    11,658 µm² of cells
r21 (run 21, chan_lp)      SIGNOFF PASS        +43.3      0         +5.0 FF     15        0    11,533 µm² of cells
r22 (run 22, chan)         SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r22 (run 22, chan_lp)      SIGNOFF PASS        +43.3      0         +5.0 FF     15        0    11,533 µm² of cells
r22 (run 22, chan_1188)    SIGNOFF PASS        +45.1      0         +3.2 FF     3         0    11,658 µm² of cells
r23 (run 23, chan)         SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r23 (run 23, chan_lp)      SIGNOFF PASS        +43.3      0         +5.0 FF     15        0    11,533 µm² of cells
r23 (run 23, chan_1188)    SIGNOFF PASS        +45.1      0         +3.2 FF     3         0    11,658 µm² of cells
r24 (run 24, chan_512)     SIGNOFF PASS        +50.0      0         +4.9 FF     1         0    12,405 µm² of cells
r25 (run 25, chan)         SIGNOFF PASS        +57.8      0         +5.5 FF     3         0    11,439 µm² of cells
r25 (run 25, chan_lp)      SIGNOFF PASS        +43.3      0         +5.0 FF     15        0    11,533 µm² of cells
r25 (run 25, chan_1188)    SIGNOFF PASS        +45.1      0         +3.2 FF     3         0    11,658 µm² of cells
r25 (run 25, chan_512)     SIGNOFF PASS        +50.0      0         +4.9 FF     1         0    12,405 µm² of cells
=========================  ==================  =========  ========  ==========  ========  ===  ===================

WNS and hold of r03 are the flow's own at global route; from r04 on they are sign-off's (setup at SS, hold at FF). Up to run 11 the overflow column gives what each record states. From run 12 on it is the global router's last count of overflowing tracks: 3 for the released layout of runs 12 to 14, which runs 19, 20, 22, 23 and 25 rebuilt, 3 for the grade's layout of runs 18 to 20 (rebuilt in runs 22, 23 and 25), 15 for run 21 (rebuilt in runs 22, 23 and 25), and 1 for run 24 (rebuilt in run 25). Run 26 ran only the sign-off steps that read the bench and has no row. In rebuilds of these layouts the router's final congestion report showed none for the released layout and for run 21, and 3 for the grade's. Detailed routing left no violation in any of them. Each run has its record beside this table.
