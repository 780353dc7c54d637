# Loads the placed or floorplanned DEF that a bad case starts from.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[$block findInst u_sched] ne "NULL"} {
  set sched [[$block findInst u_sched] getBBox]
}
