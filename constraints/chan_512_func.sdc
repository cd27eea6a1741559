# Functional mode of the wideband derivative: the released clocks, ports and
# budgets. The 512-point IFFT adds a stage and an SRAM inside the block and
# changes nothing at its ports or clocks.
source [file join [file dirname [info script]] chan_func.sdc]
