# Scan shift mode of the 1.1875 GHz grade
source [file join [file dirname [info script]] chan_1188.sdc]
source [file join [file dirname [info script]] chan_shift.sdc]
