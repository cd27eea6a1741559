# Functional constraints with the source latency of clk_div2 held at 600 ps,
# in place of its divider path, far behind clk_core
source constraints/chan_func.sdc
set_clock_latency -source 600 [get_clocks clk_div2]
