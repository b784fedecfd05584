set core_period 10000
set ring_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# shift mode: every scan flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
