set core_period 1250
set ring_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# functional mode: scan shift is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: test mode is off, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
