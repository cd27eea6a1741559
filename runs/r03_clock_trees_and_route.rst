Run 03: clock trees, repair and routing
=======================================

The first runs past placement (``make cts``, ``make route``, ``make final``),
on the 128-point build (17 SRAMs, 58,981 cells from synthesis). Clock figures
are from ``scripts/clock_report.tcl`` without derates, timing figures from
the flow's own reports and from ``signoff run --only slack,electrical``.

Clock trees
-----------

The first trees were far off. With the divider flops left in the clk_core
tree and the SRAM clock pins hung straight on the nearest leaf net,
clk_core reached 429 ps and the overlap buffers' write clocks sat up to 76 µm
from a clk_div2 leaf::

    FAIL insertion clk_core: max 429.3 ps (limit 350), min 358.8, mean 363.1 over 12047 sinks at SS
    FAIL skew clk_div2: 118.5 ps (limit 80) at SS, earliest u_input.write_index[8]$_DFFE_PP_/CLK, latest u_input.u_ovl1.g_128.u_macro/wclk

Four causes were found and mended in ``flow/cts_prepare.tcl`` and
``flow/cts_finish.tcl``:

- The tree builder moves gates of the clock network towards their loads, and
  had put the clk_core mux in the middle of the die, 75 µm from its pin. The
  four muxes, both divider flops and the lockup latches behind them now stand
  by the south pins and are held there (FIRM). The builder also buffers the
  short net from each clock pin to its mux (21 ps); that buffer is removed.
- A fakeregfile clock pin loads 25 fF, so an SRAM on a leaf net or on a BUFx4
  arrived 60 to 90 ps late. Each SRAM now gets a BUFx16f of its own, fed from
  the net that drives its nearest leaf buffer.
- The matching step first measured arrivals in a session that already held
  the shift mode, where the divided branches skip the divider, and padded all
  three roots. It now matches on the functional constraints alone.
- The divider flops were counted among clk_core's crossing registers, which
  put the measured clk_div2 lag 50 ps off. They are now left out, as the
  clock report does.

The divided clocks start about 130 ps behind clk_core's root (divider
clock-to-output and its mux), and clk_div4's tree is the slower one, so
clk_core gets SLVT pad buffers ahead of its tree until clk_div4 leads it by at
most 40 ps, and clk_div2 then gets pads to meet clk_core. That took 4 pads on
clk_core and 3 on clk_div2. Holding clk_core back further would cost its own
insertion, which the specification caps at 350 ps.

Routing
-------

Global routing ends with no overflow (usage 21% on M4 at most, the tightest
gcell at 97%). The first detailed route left 1,476 violations, all on M4 at
the pin edges of five fakeregfiles (x = 22.5, 101.0 and 204.5 µm)::

    Violations left: 609 Metal Spacing on M4, 278 Lef58SpacingEndOfLine on M4, 260 Lef58EolKeepOut on M4, 163 Short on M4, ...

The fakeregfile pins are 0.024 µm squares whose supply bars end 0.024 µm
further in. Where an M5 track falls inside the pin column, the router drops
vias onto the pins and their M4 landing shorts to the bars; the other macros,
whose pins lie between M5 tracks, routed clean. ``flow/macros.tcl`` now snaps
each macro to a 0.432 µm grid at the offset that puts the nearest M5 track
just outside its pin column. A first offset for R0 macros still left 29
violations (three routes of the same layout gave the same 29), the present
one left none. ``flow/drt_finish.tcl`` routes the nets of any leftover
violation again from scratch, which took those 29 down to 3 and is kept as a
safety net.

The clock trunks' rule of twice the width could not be drawn: M4 to M7 list
no width between 1 and 5 times the minimum, so the router wrote 5,092 µm of it
at the minimum. The rule now takes the next listed width (0.12 µm on M5,
0.16 µm on M6 and M7) at twice the spacing, and 21 µm remain tapered at pins.

Sign-off of slack and electrical rules
--------------------------------------

``signoff run --only slack,electrical`` on the first routed layout::

    FAIL  electrical   12 of 13 items passed, 224 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[7], scan_out[9]
    PASS  slack        36 of 36 items passed, 226 s
    figures: period_ns=0.94118 setup_slack_ns=0.054818 hold_slack_ns=0.004628

The scan chain ends also feed logic, and the four whose nets needed no slew
buffer reached the port from the flop itself. ``flow/scan_stitch.tcl`` now
puts a buffer of its own (dont_touch) ahead of every scan_out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Routed, last run
   * - clk_core insertion, SS (max)
     - 429.3 ps
     - 265.3 ps
   * - clk_div2 / clk_div4 insertion, SS (max)
     - 405.4 / 386.4 ps
     - 255.4 / 298.2 ps
   * - skew in clk_core / clk_div2 / clk_div4, SS
     - 70.5 / 118.5 / 43.5 ps
     - 27.1 / 16.9 / 17.5 ps
   * - crossing skew with clk_div2 / clk_div4, SS
     - 73.9 / 22.0 ps
     - 10.1 / 48.4 ps
   * - setup WNS at SS (flow, clk_core)
     - +20.5 ps
     - +43.0 ps at global route
   * - hold WNS at FF (flow, func and shift)
     - +8.3 ps
     - +10.0 ps at global route
   * - detailed route violations
     - 1,476
     - 0

The routed clock figures are from the layout before the scan_out buffers,
with its extracted parasitics; at FF that layout gave 164.1 ps on clk_core and
28.8 ps of crossing skew with clk_div4. Repair after the tree added about
3,500 hold buffers in the two modes and 1,100 more at global route, and the
SLVT share is 0.92% (631 tree cells). The matching is done on estimated wires
at placement, which overstate the trunks: after routing, clk_div4 leads
clk_core by 29 to 48 ps where 34 ps was aimed at.
