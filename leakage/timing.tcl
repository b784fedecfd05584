source [file join [file dirname [info script]] procedures.tcl]

foreach name {TIMING_ODB TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_REPORT TIMING_SETUP_FLOOR} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "timing: $name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set libraries "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($libraries)] || [llength $::env($libraries)] == 0 } {
  error "timing: no libraries for the corner $corner"
}

# one corner a session, as sign-off times it
define_corners $corner
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set setup [worst_setup]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [llength [electrical_misses]]

# endpoint setup slack in bins of 20 ps
set bins [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  set bin [expr {min(int(floor($slack / 20.0)) * 20, 400)}]
  dict incr bins $bin
  incr endpoints
}
if { $endpoints == 0 } {
  error "timing: no timed endpoint"
}

set report [open $::env(TIMING_REPORT) w]
puts $report "[file tail $::env(TIMING_ODB)], [file tail $::env(TIMING_SDC)], $corner corner"
puts $report [format "worst setup %.1f ps, worst hold %.1f ps, %d slew, capacitance or fanout misses" $setup $hold $electrical]
puts $report "endpoints by setup slack, ps:"
foreach bin [lsort -integer [dict keys $bins]] {
  set label [expr {$bin == 400 ? "400 and over" : "$bin to [expr {$bin + 20}]"}]
  puts $report [format "  %-14s %7d" $label [dict get $bins $bin]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 1 > $::env(TIMING_REPORT).paths
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 1 >> $::env(TIMING_REPORT).paths

puts [format "timing: %s %s %s, setup %.1f ps, hold %.1f ps, %d electrical misses" [file tail $::env(TIMING_ODB)] \
  [file tail $::env(TIMING_SDC)] $corner $setup $hold $electrical]
if { $setup < $::env(TIMING_SETUP_FLOOR) } {
  error "timing: setup slack [format %.1f $setup] ps is under the floor of $::env(TIMING_SETUP_FLOOR) ps"
}
if { $hold < 0 } {
  error "timing: hold slack [format %.1f $hold] ps is negative"
}
if { $electrical > 0 } {
  error "timing: $electrical slew, capacitance or fanout misses"
}
