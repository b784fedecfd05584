# clock margins
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the payload and checkpoint SRAMs have only a typical view, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# clk: dispatch, north edge
set dispatch_inputs [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$core_edge -max 500 $dispatch_inputs
set_input_delay {*}$core_edge -min 0 $dispatch_inputs
set_output_delay {*}$core_edge -max 500 [get_ports {disp_ready crd_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {disp_ready crd_*}]

# clk: issue, south edge
set_output_delay {*}$core_edge -max 560 [get_ports iss_*]
set_output_delay {*}$core_edge -min 0 [get_ports iss_*]

# clk: load wakeup, flush and retirement, east edge
set_input_delay {*}$core_edge -max 500 [get_ports ld_*]
set_input_delay {*}$core_edge -min 0 [get_ports ld_*]
set_input_delay {*}$core_edge -max 625 [get_ports {fl_* rt_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {fl_* rt_*}]

# clk: scan chains 0 to 6 and the test controls, west edge
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $core_scan_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# ring_clk: register ring and scan chain 7, west edge
set ring_scan_delay [expr {0.4 * $ring_period}]
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
set_input_delay {*}$ring_edge -max $ring_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# asynchronous resets
# rst_n is asserted at any time and released only through u_core_reset, so its paths get a bound of one
# core period instead of a budget against clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, since its release is synchronized
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted at any time and released only through u_ring_reset, bounded like rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk, since its release is synchronized
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# ring registers reach the core through a request and acknowledge handshake of two-flop synchronizers,
# so a data word only has to settle within one core period, well ahead of its synchronized request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so no hold relation exists from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# requests and acknowledges from the core enter two-flop synchronizers in the ring domain, bounded like
# the opposite direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation exists from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
