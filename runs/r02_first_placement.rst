Run 02: first placement
=======================

The first run through global placement and repair (``make place``), on the
synthesis of run 01 at 256 points, with ideal clocks at SS (5% derates, the
clocks' uncertainties, 10% on the SRAMs, scan flops and clock gates in place).

Floorplan
---------

The outline is sized from the synthesized netlist: 9,368 µm² of cells, 1,068
µm² more for the scan flops (14,672 flops), 247 µm² estimated for taps (the
floorplan got 6,731 taps, 196 µm²) and 7,537 µm² of SRAMs fill 54% of a core
of 225.18 x 150.12 µm. The die is 229.50 x 154.44 µm. The SRAMs stand in
facing pairs along the north and south edges, R0 and MY, with 12 µm channels,
soft blockages over the channels and their mouths, and 2 µm halos.

Results
-------

=================  ==========  ========  ======
Capture clock      WNS (ps)    TNS (ps)  Period
=================  ==========  ========  ======
clk_core                +52.0         0     941
clk_div2               +470.6         0   1,882
clk_div4               +380.9         0   3,765
clk_cfg                +682.6         0   5,000
=================  ==========  ========  ======

Utilization after placement is 54.7% of the core, the densest 20 µm square
holds 60.6% of its rows, and the floorplan check passes. 64,074 cells are
placed besides taps and macros, 8 of them SLVT (the clock muxes). The early
sign-off run (``--early`` on the placed DEF) passes lock, placement (taps),
sdc, constrained and exceptions, and a run of the crossings and structure
checks on the placed netlist passes too.

The tightest paths are in clk_core, 19 to 20 cells of logic each:

- ``u_ifft.g_stage[5].g_twiddle.u_twiddle.u_rom.sine[2]`` to ``qq_low[14]``,
  +52 ps: the twiddle product, a fan-out of 26 and 21 from the ROM bit
  (125 ps to the AO33) and nine full-adder and majority stages (560 ps).
- ``u_fft.u_stage4.position[7]`` to ``data_out[30]`` and ``u_line4.sample``,
  +53 ps: a fan-out of 35 from the position register, then eight full adders.
- ``u_fft.u_twiddle1.u_rom.cosine`` to ``g_tree[*].saved``, +55 ps: the same
  form as the IFFT twiddle.

The crossings from clk_core into clk_div4 (``u_reorder.queue_write`` to
``read_word`` and ``queue_read``, 12 cells) keep 381 ps.

What failed on the way
----------------------

- Synthesis keeps the hierarchy, so that the cells can be counted by unit,
  and names the clock muxes' outputs by path (``u_clocks/u_div2_mux/u_ao22/Y``)
  where the flat layout has ``u_clocks.u_div2_mux.u_ao22/Y``. The first build
  missed both generated clocks and left 2,257 flops untimed (SDC-002,
  SDC-003); the constraints now find the pin under either name.
- The flow's first timing repair, in the floorplan step, runs before any step
  bars cells, and its threshold swaps put 5,211 cells on SLVT. The barred list
  is now set in the floorplan's first hook, and in the two hooks of the
  placement that add cells (a second run had left 1,069 SLVT and *xp* cells
  from the repair after detailed placement).
- With the chains ordered clk_core first and clk_cfg last, two lockup latches
  on clk_div4 fed clk_cfg flops, an unbounded crossing (-221 ps). Chains that
  ended on clk_cfg flops made crossings to ``scan_out``, which is timed on
  clk_core in functional mode. The clk_cfg flops now sit between the two
  halves of the clk_core flops of their chain.
- The layout tool times the scan inputs of the flops in functional mode,
  which sign-off does not: a budget of 2,500 ps on ``scan_in`` against
  clk_core failed by 1.7 ns. Functional mode now gives the chain ends a
  quarter of clk_core's period.
- Hold is not judged before the tree. The repair already added 92 hold
  buffers at SRAM inputs under ideal clocks, and 46 ends still miss by up to
  9 ps.

The SRAM placement was also run on a build at 128 points (17 macros, a core
of 222.37 x 148.23 µm): the north IFFT line is gone and the south one stands
centred between the spectrum banks and the reorder buffers. That build was
not placed further.
