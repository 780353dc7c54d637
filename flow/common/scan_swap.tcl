read_db $::env(DB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]

# Every flop becomes the scan flop of the same drive. SDFH has the same
# inverted output as DFFHQN, so the functional connections carry over.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the block has no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master"
  }

  # The new cell takes over the name, so that registers stay named.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__swap"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $kept]} {
  error "scan: [llength $kept] flops have no scan twin, such as [lrange $kept 0 4]"
}

global_connect
puts "scan: $swapped flops swapped to SDFH"

write_db $::env(OUT_DB)
write_def $::env(DEF_FILE)
