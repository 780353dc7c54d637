foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which is found on the extracted layout, so the parasitics come first.
# The top's constraints put a driving cell on every input, clk_core among
# them, and write_timing_model would count it into every arc of the model.
# The command does nothing while they are read, as no_port_driver does for
# the partitions' views.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# VIEWS
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
set latency [open $out/${design}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk_core]]
close $latency

# ABSTRACT
# The chip's M7 tracks are held by obstructions in the top's database,
# which the abstract would hand on as blockages of those very tracks, so
# they go. The M9 straps become supply pins, since the chip's feed points
# land on them. The shapes are written exactly (no bloat), so that the
# tracks between the top's M7 wires stay visible; scripts/chip_abstract.py
# then closes every other layer.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set m9 [$tech findLayer M9]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_factor 0 $out/$design.exact.lef
}
puts "views: $design $corner, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
