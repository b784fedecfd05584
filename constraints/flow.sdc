set core_period 1250
set ring_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan_en and test_mode are left free here, so that layout times the shift paths at the functional
# period as well and repairs their hold; sign-off holds them by case analysis in each mode
source [file join [file dirname [info script]] common.tcl]
