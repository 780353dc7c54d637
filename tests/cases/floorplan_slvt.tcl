# Bad input: every third standard cell swapped to its SLVT twin.
source [file join [file dirname [info script]] load_case.tcl]
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  if {[incr count] % 3} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of $count cells"
write_def $::env(CASE_OUT)
