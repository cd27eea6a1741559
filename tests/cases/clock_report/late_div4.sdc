# Functional constraints with the source latency of clk_div4 held at 900 ps,
# in place of its divider path, far behind clk_core
source constraints/chan_func.sdc
set_clock_latency -source 900 [get_clocks clk_div4]
