set reports $::env(REPORTS_DIR)
set path_count 20

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# slow corner, placement parasitics, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

# each worst path split into cell and wire delay
set summary [open $reports/placed_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "%-8s %6s %6s %6s %5s  %s -> %s" slack_ps cell wire wire% gates start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
  set cell 0.0
  set wire 0.0
  set gates 0
  set previous ""
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if { $previous != "" } {
      if { [get_property $pin direction] == "input" } {
        set wire [expr {$wire + $arrival - $previous}]
      } else {
        set cell [expr {$cell + $arrival - $previous}]
        incr gates
      }
    }
    set previous $arrival
  }
  set share [expr {($cell + $wire) > 0 ? 100.0 * $wire / ($cell + $wire) : 0.0}]
  puts $summary [format "%-8.1f %6.1f %6.1f %6.1f %5d  %s -> %s" [get_property $path_end slack] $cell $wire $share \
    $gates [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# congestion from a global route of the placed cells
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) != "" } {
  source $::env(FASTROUTE_TCL)
}
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
estimate_parasitics -global_routing
puts $summary [format "wns_global_route_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_global_route_ps %.1f" [sta::total_negative_slack -max]]
close $summary
