foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# The driving cell of the SDC would be counted into every arc of the model.
set no_port_driver 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: $design $corner, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
