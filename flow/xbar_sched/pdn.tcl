# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The M6 straps are the block's supply pins. Their 5.4 um pitch and the 2.7 um
# VDD-to-VSS offset match the top's M8 straps, which lie right above them.
define_pdn_grid -name block -voltage_domains CORE -pins M6
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.556
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
