# READ
# The layout flow may write its database in a newer schema than this
# OpenROAD reads. Then the DEF written from it at the same stage is read
# with the LEFs of every master in it.
if {[catch {read_db $::env(SCAN_DB)} message]} {
  puts "netlist: database not readable here ($message)"
  if {![info exists ::env(SCAN_DEF)] || $::env(SCAN_DEF) eq ""} {
    error "netlist: no DEF beside the database"
  }
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_def $::env(SCAN_DEF)
  puts "netlist: read $::env(SCAN_DEF)"
} else {
  puts "netlist: read $::env(SCAN_DB)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "netlist: no block in the design"
}

# PHYSICAL CELLS
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed tap, fill and decap cells left out"

# NAME CLASHES
# Verilog keeps instances and nets in one name space, so an instance that
# shares its name with a net is renamed in the written netlist.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]__cell"
    incr renamed
  }
}
puts "netlist: $renamed instances renamed that shared a name with a net"

# MASTERS
# Pin directions of every master in use, for the chain trace, and the
# macros and partitions to stub.
set out [open $::env(SCAN_MASTERS) w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]]} {
    continue
  }
  dict set seen [$master getName] 1
  puts $out "master [$master getName] [expr {[$master isBlock] ? "block" : "cell"}]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      puts $out "pin [$master getName] [$mterm getName] [$mterm getIoType]"
    }
  }
}
close $out

write_verilog $::env(SCAN_NETLIST)
puts "netlist: [llength [$block getInsts]] instances of [$block getName] written"
