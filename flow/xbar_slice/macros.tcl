set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Macro origins go on the M4 track pitch in y, so that every pin of a macro
# lies on a track, and on the site grid in x.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# The port of a macro is the first number in its top-level instance name.
proc port_of {inst} {
  if {[regexp -- $::env(SLICE_PORT_PATTERN) [$inst getName] -> port]} {
    return $port
  }
  return -1
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# GROUPS
set banks [dict create]
set links [dict create]
set fifos [dict create]
set route_tables {}
foreach inst [macros_of $block fakeram_256x128] {
  dict lappend banks [port_of $inst] $inst
}
foreach inst [macros_of $block fakeram7_256x32] {
  set port [port_of $inst]
  if {$port < 0} {
    lappend route_tables $inst
  } else {
    dict lappend links $port $inst
  }
}
foreach inst [macros_of $block fakeregfile_128x64] {
  dict lappend fifos [port_of $inst] $inst
}

set ports [lsort -integer [dict keys $banks]]
if {[llength $ports] != 4 || [llength $route_tables] != 1} {
  error "macros: expected 4 ports and 1 route table, found ports {$ports} and [llength $route_tables] route tables"
}
foreach port $ports {
  if {[llength [dict get $banks $port]] != 4 || [llength [dict get $links $port]] != 1 || [llength [dict get $fifos $port]] != 1} {
    error "macros: port $port needs 4 banks, 1 link memory and 1 egress FIFO"
  }
}

lassign [size_of [lindex [dict get $banks [lindex $ports 0]] 0]] bank_width bank_height
set channel $::env(SLICE_CHANNEL)
set column_width [snap [expr {2 * $bank_width + $channel}] 0.054]
set stack_top [snap [expr {$core_top - $bank_height}] 0.048]
# The banks of a stack stand apart by twelve M4 tracks, because wires to the
# top pins of the lower bank broke the spacing to the upper one when they
# abutted.
set stack_gap 0.576
set lower_bank [expr {$stack_top - $bank_height - $stack_gap}]

# PORT COLUMNS
# Each column holds the port's banks as two stacks that face the logic
# channel between them, with the link memory at the inner end of the
# channel and the egress FIFO at the MAC end.
foreach port $ports {
  set left [expr {$core_left + $port * $column_width}]
  set right [expr {$left + $column_width - $bank_width}]
  lassign [dict get $banks $port] bank0 bank1 bank2 bank3
  put $bank0 $left $stack_top MY
  put $bank1 $left $lower_bank MY
  put $bank2 $right $stack_top R0
  put $bank3 $right $lower_bank R0

  set link [dict get $links $port]
  lassign [size_of $link] link_width link_height
  set middle [snap [expr {$left + $column_width / 2.0 - $link_width / 2.0}] 0.054]
  put $link $middle [snap [expr {$core_top - $link_height}] 0.048] R0

  set fifo [dict get $fifos $port]
  put $fifo $middle $lower_bank R0
}

# INNER STRIP
# The route table backs onto the last column, with its pins toward the
# register and interface logic along the east edge.
set route_table [lindex $route_tables 0]
lassign [size_of $route_table] route_width route_height
put $route_table [expr {$core_left + 4 * $column_width}] [snap [expr {$core_top - $route_height}] 0.048] MY

puts "macros: column width $column_width um, strip [expr {[$core xMax] / double($dbu) - $core_left - 4 * $column_width}] um, band [expr {$lower_bank - $core_bottom}] um"
