# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP ALIGNMENT
# The top's M6 and M8 straps follow the scheduler's M6 supply pins, so that
# each M8 strap lies right above one of them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sched [$block findInst u_sched]
set vdd_pin [[$sched getMaster] findMTerm VDD]
set lowest {}
foreach mpin [$vdd_pin getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$lowest eq "" || $center < $lowest} {
        set lowest $center
      }
    }
  }
}
if {$lowest eq ""} {
  utl::error FLW 920 "the scheduler has no M6 supply pin"
}
set vdd_center [expr {([lindex [$sched getLocation] 1] + $lowest) / double($dbu)}]
set strap_pitch 5.4
# Offsets count from the core's lower edge.
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset [expr {fmod($vdd_center - $core_y - 0.144, $strap_pitch)}]
set m8_offset [expr {fmod($vdd_center - $core_y - 0.8, $strap_pitch)}]

# TOP GRID
# M7 straps are 32 nm wide on the two free tracks of each group of three
# (x = 0.080 and 0.144 um, pitch 2.304 um), clear of the chip's tracks. M8
# and M9 are power only, so they are wide: M8 1.6 um (1.1 um apart, the
# spacing for wide M8 is 1.0 um), M9 2.0 um, its widest, with one strap a
# rail every 25 um. The M5 straps run to the die edge so that they cross the
# outermost rails.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch $strap_pitch -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 2.304 -offset 0.064 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 12.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.080}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Slices and scheduler bring their supply on M6, joined to the top's M7.
define_pdn_grid -macro -name partitions -instances {u_slice0 u_slice1 u_slice2 u_slice3 u_sched} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.080}
