# Staysail-CHAN channelizer block, faster grade: clk_core at 1.1875 GHz
# (19 steps of the SoC's 62.5 MHz PLL, against 17 at 1.0625 GHz), the same
# function, outline and pins as the released block
kind = "block"
kit = "asap7"

# planned 50,000 cells; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 100000

# 3% per rail at the cells, shared: 1% for the block from the SoC's M8 feed points, 2% for the SoC's grid above
[limits]
ir_drop_pct = 1

# signals on M1 to M7; M8 and M9 are the SoC's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# every SRAM counts 1.5 mW for the drop at 1.0625 GHz, scaled with the access rate (19/17)
[power.macro_mw]
fakeregfile_128x64 = 1.68
fakeregfile_64x64 = 1.68
fakeram_256x128 = 1.68
fakeram_256x64 = 1.68

# functional clocks: the divided clocks follow clk_core, clk_cfg is the control fabric's own;
# setup uncertainty is the same in picoseconds as at 1.0625 GHz, because the PLL's jitter does not shrink
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.842105
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.684211
uncertainty_ns = [0.01, 0.05]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.368421
uncertainty_ns = [0.01, 0.1]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

# tester clock, shift only; its setup uncertainty is the widest stated for any clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.15]

# Port budgets are the released ones in nanoseconds, because the neighbours'
# clock-to-output and the SoC's wires do not get faster with the clock

# west: front end samples on clk_div2
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.75]

# east: carrier equalizers on clk_div4
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 1.88]

# south: register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# south: divider phase on clk_core
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.425]

# sustained workload: clk_core cycles per output block
[[goal]]
figure = "bench_block_cycles"
max = 1024

# the released outline, so that the grade drops into the same place in the SoC
[[goal]]
figure = "die_area_um2"
max = 36000
