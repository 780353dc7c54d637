set period 10000.0
set setup_uncertainty 300.0

# CLK_CORE
create_clock -name clk_core -period $period [get_ports clk_core]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are held open and the memories are held off.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] xbar_slice.common.sdc]
