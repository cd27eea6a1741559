# Staysail-CHAN channelizer block, wideband derivative: a 512-point subband IFFT
# and 19 SRAMs in an outline of its own, with the released clocks, ports and targets
kind = "block"
kit = "asap7"

# planned 53,000 cells at 512 points (50,000 at 256, and a fourth twiddle
# multiplier, a radix-2 stage and a line port); a ceiling of twice that
cells = 106000

# 3% per rail at the cells, shared: 1% for the block from the SoC's M8 feed points, 2% for the SoC's grid above
[limits]
ir_drop_pct = 1

# signals on M1 to M7; M8 and M9 are the SoC's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# every SRAM counts 1.5 mW for the drop
[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5
fakeram_256x128 = 1.5
fakeram_256x64 = 1.5

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.01, 0.05]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.76471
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

# outline: the 3:2 rectangle that 54% starting utilization gives with all 19
# SRAMs, about 37,300 um2 estimated from the released synthesis and the 512-point
# additions, with 3% for the estimate's error
[[goal]]
figure = "die_area_um2"
max = 38500

# the widest carrier, 512 points, delivers its symbol rate on the sustained workload
[[goal]]
figure = "bench_widest_mbaud"
min = 132
