read_db $::env(DB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]

# Every flop becomes the scan flop of the same drive. SDFH has the same
# inverted output as DFFHQN, so the functional connections carry over.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the block has no scan_en net"
}

# Synchronizer stages stay plain flops and off the chains (SCAN_KEEP holds
# their instance patterns). Scan would break their settling time.
set keep_patterns [expr {[info exists ::env(SCAN_KEEP)] ? $::env(SCAN_KEEP) : ""}]
proc kept_by_pattern {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
set orphans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} $master] || [string match SDFH* $master]} {
    continue
  }
  if {[kept_by_pattern $name $keep_patterns]} {
    lappend kept "$name ($master)"
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    lappend orphans "$name ($master)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master"
  }

  # The new cell takes over the name, place and placement status, so that
  # registers stay named and a placed flop stays where it was.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst rename "${name}__swap"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $orphans]} {
  error "scan: [llength $orphans] flops have no scan twin and are not synchronizer stages, such as [lrange $orphans 0 4]"
}
foreach item [lsort $kept] {
  puts "scan: kept off the chains $item"
}

global_connect
puts "scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept"

write_db $::env(OUT_DB)
write_def $::env(DEF_FILE)
