# Both modes for the repairs after global routing

source [file join [file dirname [info script]] modes.tcl]
