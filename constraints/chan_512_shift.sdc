# Scan shift mode of the wideband derivative: the released mode.
source [file join [file dirname [info script]] chan_shift.sdc]
