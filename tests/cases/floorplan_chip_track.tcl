# Bad input: a VDD strap of the top laid on a chip M7 track (x = 100.816 um).
source [file join [file dirname [info script]] load_case.tcl]
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set x [expr {round(100.816 * $dbu)}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] [expr {$x - 16}] 0 [expr {$x + 16}] [expr {50 * $dbu}] STRIPE
write_def $::env(CASE_OUT)
