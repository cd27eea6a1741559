Integrating Staysail-CHAN
=========================

The gateway SoC holds four copies of the block, one per 500 MHz IF input. Each
copy is a hard macro of 230.31 × 154.98 µm with its own LEF abstract, Liberty
views at SS and FF, netlist, SPEF and SDC per mode. This note lists what the
top level must provide and what it can rely on. Figures come from the release
run (runs/r13_release.rst) unless another run is named.

Views
-----

``make handoff`` writes every view from the routed database, and
``make handoff-readback`` reads each one back in a fresh session. Nothing under
``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/flow/handoff/``
   * - GDS
     - ``chan.gds``
   * - LEF abstract
     - ``chan.lef``
   * - Liberty model, SS and FF
     - ``chan_slow.lib``, ``chan_fast.lib``
   * - Netlist and parasitics
     - ``chan.v``, ``chan.spef``
   * - SDC of each mode, as the layout resolves it
     - ``chan_func.sdc``, ``chan_shift.sdc``
   * - Insertion delay of each clock at the port registers, SS and FF
     - ``clock_latency.txt``
   * - Scan chain lengths
     - ``scan_chains.txt``
   * - Read-back figures
     - ``readback.txt``

The Liberty models were written without a driving cell on the ports and with
the SDC's derates taken off, so they carry none of the block's on-chip
variation: the top applies its own to them. In release 1.0 the models still
carried the derates on their input checks, which asked 4 to 23 ps more setup
and hold than the flat timing; the clock-to-output arcs were written without
them. ``make handoff-readback`` compares every port arc of the model with the
flat layout's at SS and FF and fails beyond 2 ps. In the release run they agree
within 0.3 ps (run 14, runs/r13_release.rst). Each model is written in a
session of its own, with only its corner's libraries loaded, so that the fast
model takes no delay of the slow corner.

Hold at FF leaves the block little margin. Sign-off reads the worst hold at FF
as 5.5 ps in shift, at the head of a scan chain against the scan_in budget, and
6.1 ps in func (runs 14 and 20); the grade's figures are 3.2 and 9.4 ps. The
block's layout was repaired on an extraction that reads these ends a few ps
better than sign-off's (runs/r20_signoff_again.rst), so a top that times the
block flat with its own extraction should judge these ends again at FF. The
sign-off tool's notes on closing (section "asap7, at 20,000 cells and more")
record flat timing of a top reading hold inside a block 4 to 6 ps worse than
the block alone. The margins above are of that size, so at the top these ends
may fail hold at FF and need the top's own hold repair; the block was not
timed inside a top here.

Outline, pins and layers
------------------------

The block uses M1 to M7 and blocks them all in its abstract. M8 and M9 are left
to the top. The top keeps its standard cells 2 µm away from the outline, as the
block does around its SRAMs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west, middle of the edge
     - M4
     - ``west_i``, ``west_q``, ``west_valid``, ``west_block`` (34)
   * - east, middle of the edge
     - M4
     - ``east_*`` (70)
   * - south
     - M5
     - register port (77), ``clk_core`` and ``div_sync`` side by side at the
       centre, ``clk_cfg``, resets, test pins and scan chains (117 in all)

Supply pins are the M7 straps of VDD and VSS.

Clocks
------

``clk_core`` comes from the PLL spine and enters at the centre of the south
edge, next to ``div_sync``. The block divides it by two and by four itself, so
the top must not drive the divided clocks. The west front end and the east
equalizers each divide the same PLL clock on their own, and ``div_sync`` tells
the block where their common rising edge is: a one-cycle pulse on clk_core in
the cycle before an edge where both divided clocks rise. The block takes the
phase only while its datapath is in reset, so the top pulses ``div_sync`` at
least once while ``rst_n`` is low, no earlier than seven clk_core cycles after
it falls. A pulse that disagrees in traffic is ignored and flagged in
``STATUS``.

``clk_cfg`` is asynchronous to the other clocks. ``scan_clk`` is used only in
test mode.

Port budgets count from the mean clock arrival at the block's port registers,
so the top balances its own trees against these arrivals, measured from the
clock pin with the divider's delay included for the divided clocks:

.. list-table:: Clock arrival at the port registers (ps, derates off)
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Mean at SS
     - Mean at FF
   * - west
     - clk_div2
     - 34
     - 316.3
     - 188.6
   * - east
     - clk_div4
     - 70
     - 348.4
     - 205.6
   * - register port in
     - clk_cfg
     - 44
     - 75.8
     - 46.8
   * - register port out
     - clk_cfg
     - 33
     - 76.2
     - 46.9
   * - ``div_sync``
     - clk_core
     - 1
     - 315.1
     - 192.6

Resets
------

``rst_n`` and ``rst_cfg_n`` are asynchronous, active low, and can be driven
straight from the SoC's reset controller. Each reaches only a two-flop
synchronizer. A pulse on ``rst_n`` of at least 2 ns resets all three datapath
domains together; a shorter one may be missed. The reset latencies are in the interface specification.

Power
-----

The block's grid has M1 and M2 rails, M5 straps at 2.7 µm (1.08 µm over the
SRAMs), M6 straps at 2.7 µm and M7 straps of 0.544 µm every 5 µm, which are its
supply pins. The requirement of 3% static drop per rail holds at the cells, and
the drops of the two levels add, so the block takes 1% (7 mV) from its feed
points to every cell and leaves 2% to the SoC's M8 and M9 grid and bumps. The
block's figure assumes that the SoC crosses the M7 straps with an M8 strap of
each rail at least every 30 µm, with a via stack at every crossing. Sign-off
measured 6.18 mV on VDD and 6.59 mV on VSS with feed points at those
crossings, and 141.9 mW at the sustained workload with all slots in use. Of
that, the SRAMs' typical-only Liberty views give 82.5 mW (3 to 5.9 mW each),
sign-off adds the requirement's 1.5 mW to each SRAM (27.0 mW), and the standard
cells draw 32.4 mW. The figures that rest on the views are estimates, and so
are the power and the drop.

Test
----

Full scan with 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) on
``scan_clk``, 929 or 930 scan flops each, with lockup latches (DLLx1) where a
chain leaves a clock branch and behind each divider flop. In shift,
``test_mode`` and ``scan_en`` are both 1 and every domain runs on ``scan_clk``;
a tester shifts at up to 100 MHz and holds the functional inputs steady. Some
chains invert (the kit's scan flop has only an inverting output), which
``scan_chains.txt`` states chain by chain. With ``test_mode`` high and
``scan_en`` low (capture) every domain runs on ``scan_clk``, as the interface
specification describes.

Carrier programming
-------------------

The software that programs the carriers keeps the allocation rule of the
specification's window adjustment: a carrier whose loop is enabled, or was in
its last two blocks, starts at slot 16 or above with the 16 slots below it
idle. Then every received symbol reaches the east port exactly once across the
wraps of the timing delay, for symbol rates within ±1,000 ppm of
N_c × 531.25 MHz / 2,048 that the loop tracks. The specification's symbol
rates give the signal and loop gains at which that was shown (a rolloff of
1.0); gains for the DVB-S2X rolloffs have not been established. A carrier without its guard group still works, and
each symbol that it loses is counted in ``LOST`` and flagged in ``STATUS``.

The 1.1875 GHz grade
--------------------

The SoC's variant with the PLL at 19 steps of 62.5 MHz takes the grade
``chan_1188``: clk_core at 842.105 ps, clk_div2 at 1,684.211 ps and clk_div4
at 3,368.421 ps, with clk_cfg and scan_clk unchanged. It has the released
outline, pins, layers and port budgets in nanoseconds, so it drops into the
same place, and everything above holds for it but the figures below. Its views
are built by ``make handoff GRADE=chan_1188`` under
``build/flow/handoff_1188/``, with the same file names and the SDC files
``chan_1188_func.sdc`` and ``chan_1188_shift.sdc``. The Liberty models'
library names are ``chan_1188_slow`` and ``chan_1188_fast``, and the read-back
puts every port arc within 0.3 ps of the flat timing at SS and FF (run 19,
runs/r19_release_1_2.rst).

.. list-table:: Clock arrival at the port registers of the grade (ps, derates off)
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Mean at SS
     - Mean at FF
   * - west
     - clk_div2
     - 34
     - 281.3
     - 166.8
   * - east
     - clk_div4
     - 70
     - 315.6
     - 188.3
   * - register port in
     - clk_cfg
     - 44
     - 80.8
     - 50.4
   * - register port out
     - clk_cfg
     - 33
     - 80.6
     - 50.4
   * - ``div_sync``
     - clk_core
     - 1
     - 293.0
     - 176.9

The grade draws 158.4 mW at the sustained workload. Sign-off gives the SRAMs
122.2 mW of it, 92.0 mW from their views and 30.2 mW from the 1.68 mW per SRAM
that the grade's limits add, so each rail carries about 226 mA at 0.7 V
against about 203 mA for the released grade. The SoC's own share of the drop
must allow for that current. The block's grid keeps the M7 supply straps of
0.544 µm every 5 µm and the 30 µm feed assumption; its M5 and M6 straps stand
at 2.16 µm over the cells and its M5 straps at 0.54 µm over the SRAMs. With
feed points at the M8 crossings sign-off measured 5.82 mV on VDD and 5.93 mV
on VSS. The scan chains have the released lengths.

The low-power configuration
---------------------------

``chan_lp`` is the 1.0625 GHz block with a clock gate in front of each SRAM
clock pin whose port idles. Its function, clocks, outline, pins, layers, port
budgets and scan chains are the released block's, so nothing changes at the
ports and it drops into the same place. Its views are built by ``make handoff
GRADE=chan_lp`` under ``build/flow/handoff_lp/``, with the same file names and
the SDC files ``chan_lp_func.sdc`` and ``chan_lp_shift.sdc``, which read the
released constraints unchanged. The Liberty models' library names are
``chan_lp_slow`` and ``chan_lp_fast``, and the read-back puts every port arc
within 0.4 ps of the flat timing at SS and FF (run 21,
runs/r21_low_power.rst).

.. list-table:: Clock arrival at the port registers of ``chan_lp`` (ps, derates off)
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Mean at SS
     - Mean at FF
   * - west
     - clk_div2
     - 34
     - 327.8
     - 193.0
   * - east
     - clk_div4
     - 70
     - 357.9
     - 211.5
   * - register port in
     - clk_cfg
     - 44
     - 75.4
     - 47.5
   * - register port out
     - clk_cfg
     - 33
     - 76.0
     - 48.0
   * - ``div_sync``
     - clk_core
     - 1
     - 300.7
     - 183.1

It draws 89.2 mW at the sustained workload, against 141.9 mW for the released
block: 32.1 mW in the standard cells, 30.1 mW from the SRAMs' views and
27.0 mW from the requirement's 1.5 mW per SRAM, which sign-off keeps for the
power figure and the drop. Each rail then carries about 127 mA at 0.7 V. The
grid is the released one, and with feed points at the M8 crossings sign-off
measured 5.53 mV on VDD and 6.47 mV on VSS, both at the IFFT's ungated
register file by the north edge. Hold at FF inside the block keeps 5.0 ps in
``shift`` and 7.2 ps in ``func``, which a top's flat timing should allow for.

The 52.4 mW that the gates save come from the SRAMs' views, which charge a
clock edge whose port is disabled like an access. A compiled memory with a
chip enable draws less on such an edge, so on silicon the released block
draws less than 141.9 mW and the gates save less than 52.4 mW. The 89.2 mW
rest on the views' charge for an enabled edge and, like every figure that
rests on the views, are an estimate.

The wideband derivative
-----------------------

``chan_512`` is the 1.0625 GHz block with a 512-point subband IFFT for
carriers up to 132.8 Mbaud, and one more SRAM (19 in all). Its function,
clocks, modes, port budgets, pin sides and order, layers and scan structure
are the released block's, so the software, the clocks and the test program
carry over, with one more rule for software (below). It does not drop into the
released block's place: its outline is 237.65 × 159.84 µm (37,987 µm²),
7.34 µm wider and 4.86 µm taller. The pins keep their pitch and are centred on
their edges as in the released block, so each group moves by half the growth
of its edge.

.. list-table:: Pin positions of ``chan_512`` (µm from the die's lower left corner)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - west
     - M4
     - ``west_*`` (34)
     - y = 73.596 to 86.268
   * - east
     - M4
     - ``east_*`` (70)
     - y = 66.684 to 93.180
   * - south
     - M5
     - the 117 south pins, ``clk_core`` at x = 118.620
     - x = 93.276 to 137.820

Its views are built by ``make handoff GRADE=chan_512`` under
``build/flow/handoff_512/``, with the same file names and the SDC files
``chan_512_func.sdc`` and ``chan_512_shift.sdc``, which read the released
constraints unchanged. The Liberty models' library names are
``chan_512_slow`` and ``chan_512_fast``, and the read-back puts every port arc
within 0.3 ps of the flat timing at SS and FF (run 24,
runs/r24_wideband_first_layout.rst).

.. list-table:: Clock arrival at the port registers of ``chan_512`` (ps, derates off)
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Mean at SS
     - Mean at FF
   * - west
     - clk_div2
     - 34
     - 267.2
     - 159.9
   * - east
     - clk_div4
     - 70
     - 305.2
     - 180.7
   * - register port in
     - clk_cfg
     - 44
     - 79.5
     - 48.7
   * - register port out
     - clk_cfg
     - 33
     - 79.9
     - 49.2
   * - ``div_sync``
     - clk_core
     - 1
     - 291.3
     - 174.0

It draws 151.7 mW at the sustained workload, against 141.9 mW for the
released block: 34.9 mW in the standard cells, 88.4 mW from the SRAMs' views
and 28.5 mW from the requirement's 1.5 mW for each of the 19 SRAMs. Each rail
then carries about 217 mA at 0.7 V, against about 203 mA for the released
block, and the SoC's own share of the drop must allow for that. The grid has
the grade's pitches (M5 and M6 straps at 2.16 µm over the cells, M5 straps at
0.54 µm over the SRAMs) with the released M7 supply straps and the 30 µm feed
assumption; with feed points at the M8 crossings sign-off measured 5.59 mV on
VDD and 5.45 mV on VSS. Hold at FF inside the block keeps 4.9 ps in ``func``
(at a scan input's port budget) and 7.3 ps in ``shift``, which a top's flat
timing should allow for. The scan chains hold 987 or 988 flops each.

Software that moves a carrier's start slot keeps one more rule at 512 points:
a carrier whose loop is or was recently enabled moves down by at most 432
slots over two block boundaries (doc/interface.rst). A larger move runs that
carrier one block on an older timing correction, and loses no symbol.

Estimates
---------

The SRAMs' Liberty views are typical only. Every figure that rests on them is
an estimate: the SRAM paths' slack at SS and FF (sign-off derates them by
10%), the power and the IR drop.
