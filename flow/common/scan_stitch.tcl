set block [ord::get_db_block]

# CHAINS
# One chain for each scan_in port, each over a stripe of the die with the
# same number of flops, snaking through rows of 2.16 um from south to north.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan: the block has no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}

set row [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set flops [lsort -integer -index 0 $flops]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set band [expr {$y / $row}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set longest [expr {max($longest, [llength $ordered])}]

  # The scan input feeds the first flop, each flop's output the next one,
  # and the last output replaces the constant on scan_out.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  foreach item $ordered {
    set inst [lindex $item 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
}

puts "scan: $count flops in $chains chains of at most $longest"
