# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins; the top lands its M8 straps
# on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at a 2.7 um pitch: each memory's current leaves its M4 rails on the
# nearest M5 straps, and at 5.4 um the egress FIFO memory of port 3 dropped
# 1.54% on VSS against the slice's 0.8% share (sign-off's solver, second
# pass); at 2.7 um the same solver on the placed slice reads 0.65% and 0.64%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.12 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The memories bring their supplies on M4 rails, which the M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {0.25 0.25 0.25 0.25} -default
add_pdn_connect -grid memories -layers {M4 M5}
