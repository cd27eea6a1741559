# Functional mode of the low-power configuration: the released clocks, ports
# and budgets. The SRAM clock gates need no constraint of their own: the
# clocks propagate through them, and their enable checks come from the cell.
source [file join [file dirname [info script]] chan_func.sdc]
