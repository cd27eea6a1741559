# Staysail-CHAN channelizer block, low-power configuration: the released function,
# outline, pins and clocks at 1.0625 GHz, within the SoC's power budget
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

# outline at RTL freeze: the 3:2 rectangle that 54% starting utilization
# gives at IFFT_MAX_POINTS = 256 with all 18 SRAMs (35,444 um2 at the first
# placement of that size), with about 1.5% for later netlist growth
[[goal]]
figure = "die_area_um2"
max = 36000

# the SoC's budget: 400 mW for its four channelizers at the sustained workload
[[goal]]
figure = "power_mw"
max = 100

# the standard cells' share, clock trees included, without the macros
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
