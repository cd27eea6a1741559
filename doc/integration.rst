Integrating Staysail-CHAN
=========================

The gateway SoC holds four copies of the block, one per 500 MHz IF input. Each
copy is a hard macro with its own LEF abstract, Liberty views, netlist and SDC
per mode. This note lists what the top level must provide and what it can rely
on.

Clocks
------

``clk_core`` comes from the PLL spine and enters at the centre of the south edge,
next to ``div_sync``. The block divides it by two and by four itself, so the top
must not drive the divided clocks. The west front end and the east equalizers
each divide the same PLL clock on their own, and ``div_sync`` tells the block
where their common rising edge is: a one-cycle pulse on clk_core in the cycle
before an edge where both divided clocks rise. The block takes the phase only
while its datapath is in reset, so the top pulses ``div_sync`` at least once
while ``rst_n`` is low, no earlier than seven clk_core cycles after it falls. A
pulse that disagrees in traffic is ignored and flagged in ``STATUS``.

``clk_cfg`` is asynchronous to the other clocks. ``scan_clk`` is used only in
test mode.

The insertion delay of each clock at the port registers is written with the
hand-off views (``build/chan/clock_latency.txt``), so that the top can balance
its own trees against the block's ports. Port budgets count from the mean clock
arrival at the block's port registers.

Resets
------

``rst_n`` and ``rst_cfg_n`` are asynchronous, active low, and can be driven
straight from the SoC's reset controller. Each reaches only a two-flop
synchronizer. A pulse of any width on ``rst_n`` resets all three datapath
domains together. The reset latencies are in the interface specification.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS). M8 and M9 belong to the
SoC. The requirement of 3% static drop per rail holds at the cells, and the drops
of the two levels add, so the block takes 1% (7 mV) from its feed points to every
cell and leaves 2% to the SoC's M8 and M9 grid and bumps. The block's figure
assumes that the SoC crosses the M7 straps with an M8 strap of each rail at least
every 30 µm, with a via stack at every crossing. The block draws about 60 mW at
1.0625 GHz with all slots in use (an estimate: the SRAMs are counted at 1.5 mW
each).

Test
----

Full scan with 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) on
``scan_clk``. In shift, ``test_mode`` and ``scan_en`` are both 1. The chains
invert (the kit's scan flop has only an inverting output), and each chain
length is written with the hand-off views.
