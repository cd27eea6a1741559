Design review
=============

Each finding of the plan's review is a failing case worked through the plan,
and each row names the test or run that now covers it. The second table holds cases from
a later reading of the plan and requirements, taken with the design as it
stood. Two tables then review the 1.1875 GHz grade against its budgets and
the low-power configuration's plan, and one holds the findings of a
reading of the low-power patch by a reviewer who had no part in it. The last
tables review the wideband derivative's plan, its RTL patch and its bench
changes. A bench run is named by its plusarg (``+test=NAME``), with the size
where it matters.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 256-point carrier drains its stage-1 delay line in cycles 256 to 383
       while a following 16-point carrier that bypasses the stage reaches the
       same output in cycles 256 to 271. Gating a bypassed stage also stops the
       drain.
     - serious
     - Every IFFT stage has a fixed latency: a stage larger than the carrier
       passes it through its delay line with the butterfly idle. No FFT or IFFT
       stage is gated.
     - bench ``sizes``
   * - R2
     - τ wrapped at one subband sample, half a symbol, so the lanes swapped roles
       at each wrap, the error changed sign and lock was lost.
     - serious
     - τ is kept modulo one symbol in [−1, +1) samples; a wrap is a whole-symbol
       slip, counted as a net slip.
     - bench ``slip``
   * - R3
     - With beats (on, mid) only (on_k−1 − on_k)·mid_k can be formed, whose mean is
       not zero at correct timing, so the loop never locks.
     - serious
     - Lane 0 is the mid sample and lane 1 the on-time sample; e_k = Re{mid_k* ·
       (on_k − on_k−1)}.
     - bench ``lock``
   * - R4
     - A descriptor write at block b+1 reframed the tail of block b in clk_div4
       and could change a carrier's size mid-transform.
     - serious
     - Descriptors are shadowed at each pass start; carrier, size and marks
       travel with the data; clk_div4 reads no live descriptor.
     - bench ``descriptors``
   * - R5
     - Reset entry: east valids stayed high for two beats, a register access at
       reset could run twice or lose its acknowledge, and a div_sync during reset
       entry could shorten a live clk_div4 cycle.
     - serious
     - Entry latencies stated; four-phase handshake, access begun is completed
       and acknowledged once; div_sync re-phases only with all three reset
       registers asserted.
     - bench ``resets``; RTL assertion on the handshake in ``chan_regs``
   * - R6
     - The clock budget used cells that ASAP7 lacks; with RVT clock cells
       clk_core reaches 356 ps, divided clocks 461 ps, crossing skew 105 ps.
     - serious
     - Divider flops, clock muxes, root and tree buffers SLVT by script.
     - scripts/clock_report.tcl at SS and FF after the tree;
       scripts/slvt_share.tcl
   * - R7
     - Weighting, CORDIC and IFFT (3,740 µm²) in one column of 4,140 µm² were 90%
       full before the tree, hold buffers and scan.
     - serious
     - Logic placed by area; every region under 65% local density.
     - scripts/check_floorplan.tcl in CI (run 02: 60.6% at most)
   * - R8
     - The outline was sized before scan; swapping to scan flops and adding taps
       read 58% against 54%.
     - serious
     - Outline sized from the first synthesis with scan flops and taps.
     - flow/outline.tcl; check_floorplan utilization (run 02: 54.7%)
   * - R9
     - The block took the whole 3% IR limit, but the SoC's grid adds its drop.
     - serious
     - Block share 1% from the SoC's M8 feed points; SoC 2%, stated in the
       integration notes.
     - sign-off ir with the feed points as power sources (run 12: 6.18 mV
       on VDD and 6.59 mV on VSS, limit 7 mV)
   * - R10
     - Divider flops sit at the clk_core root; in shift the divided branches lead
       clk_core by 50 to 80 ps.
     - minor
     - Divider flops are clock-generation cells; lockup latches where a chain
       crosses branches; shift hold repaired at FF.
     - scripts/clock_report.tcl; sign-off slack in shift at FF;
       scripts/scan_shift_sim
   * - R11
     - SRAM hold needs about 1,500 buffers, so the placed count lands well above
       the synthesized one.
     - minor
     - The size parameter is chosen on the expected placed count; channels keep
       room.
     - run 01 (synthesis) and run 02 (placed count)
   * - R12
     - IFFT_MAX_POINTS of 128 or 512 gives 17 or 19 macros.
     - minor
     - 128 and 256 points differed by 1.9% in cells at the first synthesis,
       less than synthesis settings move a count, so the rule does not separate
       them and the planned 256 points with all 18 macros stand.
     - run 01 (cell counts); run 10 and the release run (18 macros placed,
       sign-off's macro check)
   * - R13
     - The overlap buffer and spectrum banks have windows of about three cycles.
     - minor
     - First word of each half-block held until the reader passed it; start
       rules asserted; west_block checked against the count.
     - RTL assertions in ``chan_input`` and ``chan_spectrum``; bench
       ``west``
   * - R14
     - A lone 32-bit weight write could commit a stale staging half.
     - minor
     - Even address stages the low half, odd address commits.
     - bench ``weights``
   * - R15
     - Stitching by location can put a synchronizer's first stage into a chain.
     - minor
     - First stages stitched to their own second stage; no chain ends on one.
     - flow/scan_stitch.tcl; sign-off crossings after layout

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With zero-phase filters of about N_c/2 taps, the kept last half of each
       IFFT block held wrapped (circular) output, and a model written from the
       same plan repeats the error.
     - serious
     - A fixed quarter turn per bin in the phase ramp delays the subband output
       by N_c/4, so the kept half is the valid one.
     - bench ``direct`` against a direct linear filter
   * - C2
     - Each wrap of τ repeats or skips one received symbol, and nothing at the
       east port marks it.
     - serious
     - Window adjustment: a two-bit window count is stored with each slope, and
       the first block that uses a wrapped slope sends one extra first beat
       (samples N_c/2−2 and N_c/2−1, kept in the idle guard group below the
       carrier) or leaves out its repeated first beat. Without room the symbol
       is lost, ``SYMBOL_LOST`` is set and ``LOST`` counts it.
     - bench ``wraps``: two 256-point carriers at ±990 ppm, every symbol
       decided and matched against the sent stream (9,351 and 9,271 symbols),
       with the guard groups idle, at the full allocation of 1,024 slots, and
       with a guard group taken (two symbols lost, ``LOST`` reads 2), against
       the model and the direct filter; ``slip``
   * - C3
     - Resizing or disabling one carrier moved every carrier after it to other
       slots, so they read the wrong weights for many blocks.
     - serious
     - Each descriptor has a start slot; a smaller or disabled carrier leaves
       idle slots.
     - bench ``case3``
   * - C4
     - A 2 ns pulse on rst_n reset clk_core but could be missed by the clk_div4
       reset register.
     - serious
     - The clk_core reset register stays asserted until both divided domains
       have taken their reset.
     - bench ``resets`` (short pulse in traffic)
   * - C5
     - In a zero-delay netlist a divided clock rises a delta after the divider
       flop, so on a common edge the divided reset registers took the new
       ``rst_core`` and the clk_div4 domain entered reset a cycle early. The
       resets run failed at gate level and on the mutants' netlist (run 05).
     - serious
     - Each divided domain takes a clk_core copy of ``rst_core`` that changes
       only on edges where that clock does not rise, one clk_core cycle ahead.
     - sign-off gatesim ``resets`` on both netlists and the mutants' baseline
       (runs 06 and 07)

.. list-table:: Review of the window adjustment (case C2)
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The loop enable is cleared right after a wrap. The two parities then keep
       slopes a symbol apart for ever, so the blocks alternate between an extra
       and a dropped beat, and once software gives the guard group away every
       other block loses a symbol.
     - serious
     - The slope and window count are stored after every block, from the held
       delay when the loop is off; the guard group is kept for two blocks after
       the loop is turned off.
     - bench ``wraps``, last phase: carrier 0's loop is turned off in the block
       after a wrap up and its guard group is taken two blocks later; the
       wrap's extra beat comes once and no later block is adjusted, with every
       decided symbol matched to the sent stream
   * - W2
     - At 512 points a 512-point carrier moved from slot 512 to 16 gets its
       slope after its first slot of block b+2 (1,688 cycles needed, 1,552
       available).
     - serious
     - The block is built at 256 points, where the worst case has 1,040 cycles
       against 920; the specification states the limit of 360 slots at 512.
     - specification, latency budget of the loop; bench ``b2``
   * - W3
     - With a dropped beat, it was open whether the Gardner sum and prev include
       it.
     - minor
     - The detector sees exactly the beats sent.
     - bench ``wraps`` and ``slip`` (the model's τ and loop state, checked
       through the slopes of later blocks)
   * - W4
     - The reset list did not name the stored window counts, so a count kept
       over a reset would add a beat and later drop one without a wrap.
     - minor
     - Reset clears the stored slope and window count of both parities.
     - bench ``resets``, last part: a datapath reset after the update of a wrap
       up and before the block that uses it; every beat after the reset matches
       a model that starts from 0, and every decided symbol the sent stream
   * - W5
     - The reset list did not name the previous-wrap state of the slip counter.
     - minor
     - Reset leaves the carrier with no previous wrap.
     - bench ``resets``, last part: after the reset that follows a wrap up, the
       first wrap down comes within eight updates and counts as a slip of its
       own (``TRACK`` read after every update or so)
   * - W6
     - A write to ``LOST`` in the cycle of a loss had no stated outcome.
     - minor
     - The clear comes first, so the counter reads 1 (as ``MISMATCH``).
     - interface, where requests meet
   * - W7
     - "Enabled carrier" in the room rule could mean the raw enable bit.
     - minor
     - A carrier that the pass treats as enabled.
     - bench ``wraps``, second phase: descriptor 7 is enabled with 512 points
       at slot 0, over the guard groups of carriers 0 and 1, and their wraps up
       still get the extra beat
   * - W8
     - The wrap interval at 20 ppm was misstated (12,000 blocks).
     - minor
     - 780 blocks for a 256-point carrier, about 1,330 wraps a second.
     - specification
   * - W9
     - The widest carrier was given as 66 Mbaud at 128 points.
     - minor
     - The block is built at 256 points: 66 Mbaud (33 at 128).
     - specification
   * - W10
     - A carrier enabled again after a gap compared its window count with a
       stale one and could lose a symbol that was never sent.
     - minor
     - The window step is taken as 0 in a pass that follows one that did not
       serve the carrier.
     - bench ``wraps``, fourth phase: each carrier disabled in the block after
       a wrap, for two and three blocks; the first block after the gap is
       not adjusted, the next ones adjust to the stale slope, and the decided
       symbols after the gap follow on with none missing or sent again
   * - W11
     - "The block after a wrap" could be read as block b+1.
     - minor
     - The first block that uses the wrapped slope, normally b+2.
     - bench ``wraps`` (the model adjusts block b+2, and every beat is
       compared)

.. list-table:: Review of the 1.1875 GHz grade
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock trees cannot close the divided-to-core crossings at
       842.1 ps: scaled from the released layout, div4 to core setup is
       −31.8 ps and div2 to core −17.1 ps. The divider, muxes and tree buffers
       are already SLVT, and padding clk_core to pull the divided clocks
       earlier takes three 14 ps pads past its 350 ps cap.
     - serious
     - The crossings are closed on their data paths, with at most one pad on
       clk_core; a capture in clk_core qualified by the divider phase is the
       RTL fallback. Synthesized for the grade's period, the layout keeps over
       100 ps on both crossings at SS, so neither the pad nor the fallback was
       needed.
     - six clock-pair script at SS and FF and the insertion-delay script, runs
       15 and 18 and the release run (runs/r15_grade_first_layouts.rst,
       runs/r19_release_1_2.rst)
   * - G2
     - Pulling the divided clocks earlier helps core-to-divided hold but costs
       about 8.5 ps of divided-to-core hold at FF per pad, where the released
       layout had 30.1 ps and an earlier one 12.1 ps.
     - minor
     - Divided-to-core hold at FF bounds any clock change. The grade makes
       none beyond the released clock script's own matching.
     - six clock-pair script at FF: divided-to-core hold 43.0 ps (div4) and
       52.2 ps (div2) in the release run, 17.2 ps (div4) in run 15
   * - G3
     - Port budgets scaled by 17/19 gave away 79, 45 and 198 ps of the
       neighbours' allowance on west, div_sync and east, since their
       clock-to-output and the SoC's wires do not scale.
     - minor
     - The released budgets in nanoseconds stand in the grade's limits.
     - sign-off sdc and slack of the grade at the locked budgets
   * - G4
     - At 19/17 of the switching power both rails reach or pass 7 mV (7.37 mV
       VSS, 6.91 mV VDD), and the current per rail grows from about 203 to
       227 mA.
     - minor
     - Denser core M5 and M6 straps (2.16 µm) and twice the M5 straps over
       each SRAM; the integration notes give the grade's current per rail.
     - sign-off ir of runs 15 to 18 and the release run; doc/integration.rst
   * - G5
     - The limits' comment called 19/16 GHz the next PLL step, which is
       18/16 GHz.
     - minor
     - Comment corrected before the limits were locked.
     - none needed

.. list-table:: Review of the low-power configuration's plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The released gate's ICGx1 (RVT) takes about 184 ps into a macro clock
       pin (25 fF) at SS, with a 357 ps transition over the 320 ps limit. In
       the place of the pin's BUFx16f the earliest macro pin would land at
       about 455 ps, 105 ps over the 350 ps cap, with about 186 ps of skew,
       and at FF it would cost about 60 ps of the SRAMs' input hold against
       5.5 ps of margin.
     - serious
     - An ICGx8DC (SLVT) in a wrapper of its own, standing where the BUFx16f
       stood with nothing after it, found and placed by the clock script.
     - run 21 after the tree, before routing: gated clk_core pins at most
       331.7 ps at SS, skew 47.6 ps (clk_core) and 42.0 ps (clk_div2, latest
       at an SRAM pin), hold into the SRAMs 11.6 ps at FF; routed, sign-off
       electrical and slack pass (runs/r21_low_power.rst)
   * - P2
     - Both IFFT delay lines are enabled on every cycle, so gates there save
       nothing and add their delay.
     - minor
     - The IFFT's SRAMs stay ungated, on their released buffers.
     - run 21's power by instance: both IFFT register files at 5.85 mW, as in
       run 14
   * - P3
     - The plan's first power sums were off: 25, 4 and 4 clock pins on
       clk_core, clk_div2 and clk_div4 (80.0 mW, not 81.5), and the reorder
       writes one sample in 8 cycles, not 16, which left about 4 mW of margin.
     - minor
     - Sums corrected; the smaller levers measured as part of the plan.
     - sign-off power by class and instance in runs 21 and 22: 89.2 mW, the
       SRAMs' views down from 82.5 to 30.1 mW; the levers' measurements in
       runs/r21_low_power.rst
   * - P4
     - Neither SRAM wrapper had a test enable, and of the units with SRAMs
       only the spectrum received scan_en, so the gates would have followed
       their functional enables in ``shift``.
     - minor
     - Both wrappers take a test enable, and scan_en reaches the input stage,
       FFT, spectrum, weighting and reorder.
     - sign-off slack in ``shift`` (hold +5.0 ps at FF), the scan shift
       simulation through all 16 chains, equivalence of the netlists with
       the patched RTL (runs 21 and 22)

.. list-table:: Reading of the low-power patch (eco/chan_lp.patch)
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Where the register file wrapper is ungated (the IFFT's lines), its new
       test enable drives nothing and the linter warns, which the released
       RTL does not.
     - minor
     - The port is marked as unused there, as the released RTL marks its
       unused inputs; the synthesized netlist is the same to the byte.
     - lint of the patched RTL; synthesis of commit 6d9fb77
   * - L2
     - The IFFT's wrappers tie their test enable low. A later change that
       gates one of them would follow its functional enable in ``shift``.
     - note
     - None now: the IFFT's SRAMs are ungated by the plan (P2), and a change
       that gates them gets its own review, which must carry scan_en there.
     - none needed while the IFFT is ungated
   * - L3
     - The reset check sampled the gated clocks on clk_core's falling edge,
       where a clk_core gate's output is low whatever its latch holds, so
       that half of the check could not fail for 21 of the 29 gates.
     - note
     - Gated clocks are sampled 20 ps after each clk_core edge, enables while
       clk_core is low.
     - ``make checks-cases``: the case with an unreset gate enable now fails
       on both the enable and the gated clock

.. list-table:: Review of the wideband derivative's plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A bound on the move of a start slot between two neighbouring blocks
       does not keep the b+2 rule, because block b's correction is used at
       the carrier's first slot of block b+2. A 512-point carrier at slot 512
       in block b, 256 in b+1 and 0 in b+2 has its slope ready at about
       2,200 cycles against 2,048. Start slots move in steps of 16, and the
       new stage and multiplier add pipeline to L.
     - serious
     - A rule for software on the net move over two blocks, with the bound
       from L measured on the 512-point RTL, and a stated outcome when it is
       broken: the weighting pass holds the slope taken with the window count
       at the carrier's first slot (eco/chan_512_slope_hold.patch), so the
       carrier keeps the earlier pair for that block.
     - bench ``b2`` at 512 points: moves of 416 to 448 slots in one step in
       time, 464 holding the earlier pair across a wrap of the loop, the bound
       in one step with an extra beat and in two steps in time, and 480 in two
       steps holding the earlier pair; on the RTL without the patch ``b2``
       fails at the 464-slot move (runs 24 and 26)
   * - D2
     - A release run of four configurations can run out of memory: run 23
       peaked at 43.9 GB of 48 GB when ``chan``'s faults step met
       ``chan_lp``'s own checks.
     - serious
     - ``make signoff`` runs two lanes of two configurations, and a lock keeps
       every other configuration's sign-off and checks from running beside
       ``chan``'s sign-off; each configuration's peak memory and times are
       recorded. Open: in run 25 nothing of the release ran beside
       ``chan``'s sign-off, yet the machine peaked at 46.8 GB in its faults
       step, so ``chan`` alone leaves almost no room; the sampler missed
       sign-off's tools and was mended after the run (not yet measured).
     - run 25 (times and machine peaks; memory by configuration undercounted)
   * - D3
     - The plan's change table called the IFFT's 128-sample line a 128x64;
       it is a fakeregfile_64x64, two samples a word.
     - minor
     - Corrected in the plan; the count of 19 and the added 128x64 for
       ``u_ifft/u_dl0`` were right.
     - sign-off's macro list of ``chan_512`` (run 24)
   * - D4
     - The plan gave two latency figures, 3·N_max + 120 and 3·N_max + 152.
     - minor
     - One figure, 3·N_max + 152 as a bound, with L measured at 512 points
       beside it (doc/plan.rst, "Moves at 512 points").
     - bench ``b2`` at 512 points, which prints the measured L
   * - D5
     - The planned cell count was quoted against the requirement's estimate
       only.
     - minor
     - Both counts given, synthesized and placed, against the 106,000
       ceiling and the 38,500 µm² goal.
     - first synthesis and placement of ``chan_512`` (run 24)
   * - D6
     - The integration notes gave 203 mA per rail; at about 151 mW it is
       about 216 mA.
     - minor
     - The derivative's section of the integration notes gives its own
       current.
     - sign-off power of ``chan_512`` (run 24)

.. list-table:: Reading of the derivative's patch (eco/chan_512_slope_hold.patch)
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's "Phase ramp" and the ramp's comment still said that the
       slope cannot change within a carrier's range because of the latency
       budget, which no longer holds at 512 points.
     - minor
     - A sentence in "Phase ramp" and a new comment in the patched ramp; the
       synthesized netlist is the same to the byte.
     - synthesis of ``chan_512`` before and after (run 24)
   * - P2
     - The rule named only carriers whose loop is enabled, but with the loop
       cleared in block b−1 or b the update of block b still stores a slope.
     - minor
     - The rule covers a carrier whose loop enable is set or was set in
       either of its last two blocks, as the guard-group rule does.
     - doc/plan.rst and doc/interface.rst
   * - P3
     - L had no exact start and end, and a figure measured in one
       arrangement is not a bound over all.
     - minor
     - L runs from the cycle that looks up the carrier's first slot to the
       first cycle in which the new slope is visible to that lookup, and the
       bound comes from the longest L measured (1,601 cycles, after an extra
       beat); the plan's budget stays the bound for arrangements not measured,
       and the margin between them is listed as open.
     - bench ``b2`` at 512 points
   * - P4
     - "The update of block b+2 applies in b+4" fails if the next move is
       over the bound too.
     - minor
     - Said only for a next move that keeps the bound.
     - doc/plan.rst and doc/interface.rst
   * - P5
     - The window table said that d = 2 cannot arise; after a late pass two
       passes take w three updates apart.
     - minor
     - The table says so, and that within the tracking tolerance no carrier
       wraps twice in that time.
     - doc/plan.rst, "Window adjustment"
   * - P6
     - No test moved a carrier over the bound, and the model stored the
       slope of block b for b+2 unconditionally.
     - note
     - ``b2`` at 512 points moves a carrier just over the bound and checks
       the kept pair against the model.
     - bench ``b2`` at 512 points
   * - P7
     - The patch adds 192 enable flops on the ungated clock and a 384-bit
       selection, 1,464 cells; one 24-bit selection after the ramp's carrier
       select and a clock gate on the copies would be smaller.
     - note
     - Not taken: the area is 1% of the cells and the layout met every
       target with it (run 24).
     - run 24

.. list-table:: Reading of the bench's changes for 512 points
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - No ``b2`` trial at 512 points has a wrap or an extra beat, so the held
       pair and the new pair always carry the same window count: an RTL that
       held the slope but took the new window count would pass. The bound's
       worst case (an extra beat in block b) is not run either.
     - serious
     - Carrier 0 runs at 12,000 with a weight scale of 2.6, so that its loop
       follows a delay step within a few blocks (at 5,000 it never wrapped). A
       step of −0.6 samples wraps it up, and a move of 464 slots two blocks
       later must hold the pair of block b−2, whose window count is not that
       of b. The run fails unless b's update is the one wrap of b−1 to b+1,
       the move holds and the window step comes in b+3. The next trial moves
       by the bound with the wrap's extra beat in its block b and must be in
       time. An RTL that takes the window count at a carrier's last slot
       passes the earlier bench and fails this one in block 24. Only a wrap
       up is run, not a wrap down.
     - bench ``b2`` at 512 points (run 26)
   * - B2
     - The printed latency bracket was one cycle off, and the expectation at
       each trial comes from the model's fitted store delay, so the bracket
       follows from it.
     - minor
     - The bracket reads 2,049 − held to 2,048 − in time, and a comment says
       where the expectation comes from. Leaving both outcomes to the port's
       beats is not done.
     - bench ``b2`` at 512 points
   * - B3
     - The model's store delay (572 cycles) is fitted to the 512-point RTL in
       one arrangement; its comment left out the IFFT's part in it.
     - note
     - The comment names the arrangement and what the delay includes. A
       change that moves the outcome at 448 or 464 slots still fails.
     - bench ``b2`` at 512 points
   * - B4
     - Both outcomes are kept within 4 cycles of the modelled store, so a
       wrong outcome could pass there.
     - note
     - None: no move within the bound comes that close.
     - bench ``b2`` at 512 points
   * - B5
     - The pair and slope checks in ``b2`` hold for every model history; the
       RTL enters only through the beats.
     - note
     - None; the beats are compared with the model in every block.
     - bench ``b2`` at 512 points
   * - B6
     - The two-step trial has no step of the delay before it, and no net move
       over the bound in two steps is run.
     - minor
     - Each two-step trial follows a delay step, and a net move of 480 slots
       as 240 and 240 must hold, since 464 in one step held.
     - bench ``b2`` at 512 points (run 26)
   * - B7
     - The twelve runs at 512 points take 36 to 38 s of the 40 s allowed.
     - minor
     - Not seen again: they took 21.0 s in run 25 and 24.2 s with the added
       ``b2`` trials in run 26, on a loaded machine. The added trials replace
       two one-step moves and cost about 3% of ``b2``'s cycles.
     - sign-off's bench check (runs 25 and 26)
   * - B8
     - ``widest_mbaud`` follows from the block time, so its bound of 132
       cannot fail unless the block time does.
     - note
     - Kept as a figure; the block time has its own bound.
     - bench ``workload`` at 512 points
   * - B9
     - Stale comments on what ``sizes`` covers at 512 points and on ``b2``'s
       worst setting, which holds only at 256 points.
     - minor
     - Corrected.
     - bench source
   * - B10
     - Names that are not whole words (``HIGH``, ``post``).
     - minor
     - Renamed; a slope passed through a class member is left as it is.
     - bench source
