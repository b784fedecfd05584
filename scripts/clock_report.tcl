# inputs
foreach name {CLOCK_REPORT_CORNER CLOCK_REPORT_CLOCKS CLOCK_REPORT_DEF CLOCK_REPORT_SDC CLOCK_REPORT_SPEF CLOCK_REPORT_FILE} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "clock report: $name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set library_list "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($library_list)] || [llength $::env($library_list)] == 0 } {
  error "clock report: no libraries for the corner $corner ($library_list is not set)"
}
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
foreach file [concat $lefs $::env($library_list) \
  [list $::env(CLOCK_REPORT_DEF) $::env(CLOCK_REPORT_SDC) $::env(CLOCK_REPORT_SPEF)]] {
  if { ![file readable $file] } {
    error "clock report: cannot read $file"
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach library $::env($library_list) {
  read_liberty $library
}
if { [sta::unit_scale time] != 1e-12 } {
  error "clock report: the first library sets a time unit of [sta::unit_scale time] s, not 1 ps"
}
read_def $::env(CLOCK_REPORT_DEF)
read_sdc $::env(CLOCK_REPORT_SDC)
read_spef $::env(CLOCK_REPORT_SPEF)
set_propagated_clock [all_clocks]

# the tree's own delays, without the derates of the constraints
unset_timing_derate

proc fail { message } {
  error "clock report, corner $::corner: $message"
}

proc statistics { values } {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc late_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6 } {
    fail "no clock arrival at [get_full_name $pin] ('$arrival')"
  }
  return $arrival
}

set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_cells [sta::db_to_sta_inst $inst]
  }
}

set rows {}
set sram_pins {}
foreach name $::env(CLOCK_REPORT_CLOCKS) {
  set clock [get_clocks -quiet $name]
  if { [llength $clock] != 1 } {
    fail "the constraints define no clock $name"
  }

  # the port drives a tree, never a register or SRAM clock pin
  set direct {}
  foreach source [get_property $clock sources] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      if { [get_property $load is_register_clock] } {
        lappend direct [get_full_name $load]
      }
    }
  }
  if { [llength $direct] > 0 } {
    fail "$name has no tree: its port drives [llength $direct] clock pins, such as [lindex $direct 0]"
  }

  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock] } {
      lappend registers [late_arrival $pin]
    }
  }
  set macros {}
  foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_clock] && $name in [lmap other [get_property $pin clocks] { get_name $other }] } {
        lappend macros [late_arrival $pin]
        lappend sram_pins [list $name [get_full_name $pin] [lindex $macros end]]
      }
    }
  }
  if { [llength $registers] == 0 } {
    fail "$name reaches no register"
  }
  lassign [statistics $registers] low mean high
  set row [list $name [llength $registers] $low $mean $high [expr {$high - $low}] [llength $macros]]
  if { [llength $macros] > 0 } {
    lassign [statistics $macros] macro_low macro_mean macro_high
    lappend row $macro_low $macro_high [expr {$mean - $macro_mean}]
  } else {
    lappend row - - -
  }
  lappend rows $row
}

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "clock tree at the $corner corner, late rising arrival at the clock pins in ps, without derates"
puts $report "design $::env(CLOCK_REPORT_DEF), parasitics $::env(CLOCK_REPORT_SPEF)"
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s %9s %7s %9s %9s %12s" \
  clock registers min mean max skew srams sram_min sram_max sram_early]
foreach row $rows {
  lassign $row name count low mean high skew srams macro_low macro_high macro_early
  set macro_columns [list $macro_low $macro_high $macro_early]
  if { $srams > 0 } {
    set macro_columns [list [format %.1f $macro_low] [format %.1f $macro_high] [format %.1f $macro_early]]
  }
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %7d %9s %9s %12s" \
    $name $count $low $mean $high $skew $srams {*}$macro_columns]
}
puts $report ""
puts $report "SRAM clock pins:"
foreach entry [lsort -index 1 $sram_pins] {
  lassign $entry name pin arrival
  puts $report [format "  %-10s %-40s %9.1f" $name $pin $arrival]
}
puts $report ""
puts $report "skew between registers joined by a path, as the timer reads it (uncertainty and CRPR included):"
close $report
report_clock_skew -setup -digits 1 >> $::env(CLOCK_REPORT_FILE)
report_clock_skew -hold -digits 1 >> $::env(CLOCK_REPORT_FILE)
puts "clock report written to $::env(CLOCK_REPORT_FILE)"
