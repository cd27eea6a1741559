Run 05: sign-off of the layout with hold cells on the scan inputs
=================================================================

Commit 837f880 (the bench fixes of b713c0b and the scan-input hold cells of
c603284) was built from synthesis to GDS at 8 threads, with no routing
violation, and went through ``signoff run signoff/chan.toml``, whole, at 7
threads. This is the first whole run with every bench run passing on the RTL.

Sign-off
--------

Twenty-three checks passed. Hold is met at every corner in both modes, so the
scan-input hold cells did their job, and coverage ran for the first time::

    PASS  slack        (36 of 37; the one miss is the pending row that nothing fails under)
    FAIL  coverage     3 of 4 items passed, 1357 s
            fail pending/*: nothing fails under the pending row chan:coverage: remove the row
    OPEN  mutants      0 of 1 items passed, 1422 s
            error run: with no mutant on, run test=resets of chan_tb does not pass on the RTL as Yosys reads it
    OPEN  gatesim      22 of 24 items passed, 1451 s
            fail synth/test=resets: fails from seed1, seed2, seed3, ones: ... east outputs changed while east_valid was 0
            fail final/test=resets: fails from seed1, seed2, seed3, ones: ... east outputs changed while east_valid was 0
    OPEN  ir           0 of 2 items passed, 1484 s
            fail drop/VDD: 3.1876 % (at most 1), 22.3 mV at u_fft.u_dl3.g_64.u_macro (55.588, 16.08)
            fail drop/VSS: 4.2486 % (at most 1), 29.7 mV at u_fft.u_dl3.g_64.u_macro (55.588, 16.08)
    figures: setup_slack_ns=0.044779 hold_slack_ns=0.007888 lines_percent=98.24 branches_percent=95.97
      power_mw=133.53 macro_power_mw=102.18 utilisation_pct=56.2 placed_cells=68809

Resets on netlists
------------------

The resets run fails in the same way on the mutants' netlist and on both
gate-level netlists, at the 2 ns ``rst_n`` pulse. ``rst_div2`` and ``rst_div4``
took ``rst_core`` directly. In the RTL the divided clocks rise ahead of every
clk_core register, as they do in the balanced trees, so a divided reset
register takes ``rst_core`` from before a common edge. In a zero-delay netlist
the divided clock is the output of a divider flop and rises a delta later, so
on a common edge it takes the new value, and the clk_div4 domain entered reset
a clk_div4 cycle early. The fix gives each divided domain a clk_core copy of
``rst_core`` that changes only on clk_core edges where that divided clock does
not rise. The crossing is then a full clk_core cycle, and both orderings take
the same value (run 06).

IR drop
-------

The SRAMs draw 102 of the 134 mW, at the power their Liberty gives (about
6 mW each, four times the 1.5 mW that the plan assumed). Every register file
was crossed by a single core M5 strap of each supply, and the worst drops sat
at the south register files, whose VSS feed was 28 um away at the first M8
crossing inside the M7 straps. The grid of run 06 adds M5 straps over each SRAM
at 1.08 um, halves the M6 and M7 pitches, and takes the M7 straps to the die's
edge, where the first VSS crossing lies.
