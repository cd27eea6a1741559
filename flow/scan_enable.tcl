# Buffer trees for the mode pins

# scan_en and test_mode are held by case analysis, so the stock repair leaves
# their nets alone (RSZ-9702); scan_en alone reaches every scan flop. This hook
# runs before the step bars its cells, so it bars them itself.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -case_ports
