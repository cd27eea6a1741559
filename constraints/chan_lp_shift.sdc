# Scan shift mode of the low-power configuration: the released mode. scan_en
# holds every SRAM clock gate open, as it does the released gates.
source [file join [file dirname [info script]] chan_shift.sdc]
