source [file join [file dirname [info script]] release_trunk_registers.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
