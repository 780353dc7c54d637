set period 934.5
set setup_uncertainty 28.1

# CLK_CORE
create_clock -name clk_core -period $period [get_ports clk_core]

# MODE
# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates and memory enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] xbar_slice.common.sdc]
