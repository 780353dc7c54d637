set flat_setup_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# CLOCK NETWORK
# Latency needs propagated clocks even where the netlists have no tree yet.
# Without parasitics the figures then hold the cells of the clock network
# (port driver, clock gates, tree buffers) and no wire.
set_propagated_clock [all_clocks]
worst_slack -max

proc latency {vertex clock side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] whole name] && $name eq [get_name $clock]} {
      set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
  }
  $paths finish
  return $found
}

# LATENCY BY GROUP
set groups {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
    give_up "$name has registers on its falling edge, which this report does not measure"
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[get_name [[$pin instance] cell]] in $memory_cells} {
      set group memories
    } elseif {[lindex [split $pin_name /] 0] in $partitions} {
      set group [lindex [split $pin_name /] 0]
    } else {
      set group $top_module
    }
    set vertex [lindex [$pin vertices] 0]
    set early [latency $vertex $clock min]
    set late [latency $vertex $clock max]
    if {$early eq "" || $late eq ""} {
      give_up "no rising edge of $name reaches $pin_name"
    }
    dict lappend groups $name $group [list $early $late $pin_name]
  }
}

# TABLE
set table [open $flat_out/clocks.txt w]
puts $table [format "%-9s %-10s %9s %9s %9s %9s %9s" clock group registers "min ps" "mean ps" "max ps" "skew ps"]
set reached {}
dict for {name entries} $groups {
  set by_group {}
  foreach {group entry} $entries {
    dict lappend by_group $group $entry
  }
  dict set by_group all [concat {*}[dict values $by_group]]
  dict for {group latencies} $by_group {
    set early [lsort -real -index 0 $latencies]
    set late [lsort -real -index 1 $latencies]
    set low [lindex $early 0 0]
    set high [lindex $late end 1]
    set mean [expr {([tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] \
      + [tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]]) / (2.0 * [llength $latencies])}]
    puts $table [format "%-9s %-10s %9d %9.1f %9.1f %9.1f %9.1f" $name $group [llength $latencies] $low $mean $high [expr {$high - $low}]]
    puts $summary "latency_${name}_$group $low $mean $high [lindex $early 0 2] [lindex $late end 2]"
    lappend reached $group
  }
}
close $table

foreach clock [all_clocks] {
  if {![dict exists $groups [get_name $clock]]} {
    give_up "[get_name $clock] reaches no register"
  }
}
foreach group [concat $top_module $partitions memories] {
  if {$group ni $reached} {
    give_up "no clock reaches a register of $group"
  }
}
puts $summary "clocks [dict size $groups]"
puts $summary "complete 1"
close $summary
