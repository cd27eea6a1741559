# clk_core period of the 1.1875 GHz grade in ps (19 steps of 62.5 MHz); the
# divided clocks follow it, and clk_cfg, scan_clk and the port budgets stay
set core_period 842.105
