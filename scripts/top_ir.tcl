# Static drop of the top's supplies with each partition's current spread
# over its supply pins (scripts/top_ir.py writes the inputs and reads the
# report). The solver loads a hardened block's current onto the middle of
# each of its pin shapes, so the partitions' views come with their supply
# pins cut into short pieces.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances, in ohms
foreach {layer ohms} $::env(IR_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# powers in watts: the top's cells from sign-off's power run, a partition
# by its own whole run
set powers [dict create]
set channel [open $::env(IR_POWERS)]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set powers $name $watts
}
close $channel
set counted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr counted
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
puts "top_ir: [dict size $powers] powers given, $counted instances matched"

# With feed points, the net's own pins stay as metal and only the points
# feed it; without, it is fed over its pins.
foreach {net volts} $::env(IR_NETS) {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    error "top_ir: no net $net"
  }
  if {$::env(IR_FEEDS)} {
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach bterm [$supply getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach {net volts} $::env(IR_NETS) {
  if {$::env(IR_FEEDS)} {
    analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc -voltage_file $::env(IR_OUT)/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
  }
}
puts "top_ir: done"
