# TRUNK REGISTERS
# The track plan held the trunks' end registers in place for global
# placement. They are set free again so that repair and legalization can
# size and nudge them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 940 "$released trunk registers released after global placement"
