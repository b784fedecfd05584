# Paths from the assertion of each reset to the storage that the reset leaves uncleared, in OpenSTA.
#
# Each reset is asserted asynchronously and reaches the logic through the synchronizer's output, which
# falls at once. A register that the reset clears may take the assertion into its next state, since the
# reset sets it at the next edge anyway. A register that the reset leaves uncleared must not: an
# assertion inside its setup window would let it take either value, and a word of such registers a mix
# of old and new bits.
#
# For each reset the script holds the flops that the port clears through their reset pins (those of its
# synchronizer among them) in their reset state by case analysis, and reads the value that each
# register's data pin then takes. A register whose data pin is constant is cleared at the next edge
# and is held at that value in turn; a register whose data pin is not constant by the second edge, the
# fewest that a reset lasts through its synchronizer, is left uncleared by that reset. Its storage pins
# are its data pin and the enable of each clock gate that clocks it; every input of a memory macro but
# its clock is storage of the same kind. The case is then taken off, and the timer searches paths from
# the reset port to those pins, through the clear arcs of the flops, with test_mode and scan_en held at
# 0 as in the functional mode.
#
# Environment: RESET_PATHS_NETLIST (netlist), RESET_PATHS_LIBERTY (Liberty files), RESET_PATHS_RESETS
# (pairs of reset port and the instance of its synchronizer), RESET_PATHS_REPORT (report written).
# The run ends with "RESET PATHS PASS" or "RESET PATHS FAIL"; anything it cannot read or find stops it
# with an error and no verdict.

foreach name {RESET_PATHS_NETLIST RESET_PATHS_LIBERTY RESET_PATHS_RESETS RESET_PATHS_REPORT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "reset paths: $name is not set"
  }
}
if { [llength $::env(RESET_PATHS_RESETS)] % 2 != 0 } {
  error "reset paths: RESET_PATHS_RESETS holds an odd number of words"
}

foreach library $::env(RESET_PATHS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(RESET_PATHS_NETLIST)
link_design isq

set ::sta_preset_clear_arcs_enabled 1
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set report [open $::env(RESET_PATHS_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts $text
}

# registers, clock gates and macros by their library cells; the synchronizers sit in modules of their own
set flops {}
set gates {}
set macros {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } { continue }
  set name [get_property [get_lib_cells -of_objects $cell] name]
  if { [regexp {^(DFF|SDF)} $name] } {
    lappend flops $cell
  } elseif { [regexp {^ICG} $name] } {
    lappend gates $cell
  } elseif { [regexp {^fake} $name] } {
    lappend macros $cell
  }
}
if { [llength $flops] == 0 || [llength $macros] == 0 } {
  error "reset paths: found [llength $flops] registers and [llength $macros] macros in $::env(RESET_PATHS_NETLIST)"
}
say "netlist $::env(RESET_PATHS_NETLIST): [llength $flops] registers, [llength $gates] clock gates, [llength $macros] macros"

proc data_pin { cell } {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if { [llength $pin] != 1 } {
    error "reset paths: register [get_full_name $cell] has no data pin D"
  }
  return $pin
}

# a register of the synchronizer, which the reset port clears through its asynchronous reset pin
proc cleared_at_once { cell port } {
  set pin [get_pins -quiet [get_full_name $cell]/RESETN]
  if { [llength $pin] != 1 } { return 0 }
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if { [get_full_name $start] == $port } { return 1 }
  }
  return 0
}

# the inputs of a memory macro but its clock
proc macro_inputs { cell } {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [regexp {(^|/)clk$} [get_full_name $pin]] } { continue }
    lappend pins $pin
  }
  if { [llength $pins] == 0 } {
    error "reset paths: macro [get_full_name $cell] has no inputs"
  }
  return $pins
}

# the register and macro clock pins that a clock gate drives, through buffers if any
proc gated_loads { gate } {
  set out [get_pins -quiet [get_full_name $gate]/GCLK]
  if { [llength $out] != 1 } {
    error "reset paths: clock gate [get_full_name $gate] has no pin GCLK"
  }
  return [get_fanout -from $out -flat -endpoints_only]
}

set failed 0
foreach {port sync} $::env(RESET_PATHS_RESETS) {
  if { [llength [get_ports -quiet $port]] != 1 } {
    error "reset paths: no port $port"
  }
  # the flops that the port clears through their reset pins, held in their reset state: Q at 0, or QN at
  # 1; the synchronizer's must be among them
  set held {}
  set in_sync 0
  foreach cell $flops {
    if { ![cleared_at_once $cell $port] } { continue }
    if { [string first "$sync/" [get_full_name $cell]] == 0 } { incr in_sync }
    set q [get_pins -quiet [get_full_name $cell]/Q]
    set qn [get_pins -quiet [get_full_name $cell]/QN]
    if { [llength $q] == 1 } {
      lappend held $q 0
    } elseif { [llength $qn] == 1 } {
      lappend held $qn 1
    } else {
      error "reset paths: [get_full_name $cell] has no output Q or QN"
    }
  }
  if { $in_sync == 0 } {
    error "reset paths: no register of the synchronizer $sync has an asynchronous reset from $port"
  }

  # the registers that the reset leaves uncleared: a register whose data pin is constant is cleared at
  # the next edge, and is then held at that value in turn for the second edge. The synchronizer holds
  # every reset across two edges at least, so only what is cleared by the second edge is sure to be.
  foreach {pin value} $held {
    set_case_analysis $value $pin
  }
  set uncleared {}
  foreach cell $flops {
    if { ![cleared_at_once $cell $port] } {
      lappend uncleared $cell
    }
  }
  set cleared_by_edge {}
  for {set edge 1} {$edge <= 2} {incr edge} {
    set left {}
    set newly {}
    foreach cell $uncleared {
      set value [sta::pin_sim_logic_value [data_pin $cell]]
      if { $value == "0" || $value == "1" } {
        lappend newly $cell $value
      } else {
        lappend left $cell
      }
    }
    if { [llength $newly] == 0 } { break }
    lappend cleared_by_edge [expr {[llength $newly] / 2}]
    foreach {cell value} $newly {
      set q [get_pins -quiet [get_full_name $cell]/Q]
      set qn [get_pins -quiet [get_full_name $cell]/QN]
      if { [llength $q] == 1 } {
        set_case_analysis $value $q
        lappend held $q $value
      } elseif { [llength $qn] == 1 } {
        set_case_analysis [expr {1 - $value}] $qn
        lappend held $qn [expr {1 - $value}]
      } else {
        error "reset paths: [get_full_name $cell] has no output Q or QN"
      }
    }
    set uncleared $left
  }
  set cleared [expr {[llength $flops] - [llength $uncleared]}]
  foreach {pin value} $held {
    unset_case_analysis $pin
  }

  set targets {}
  set uncleared_names {}
  foreach cell $uncleared {
    lappend targets [data_pin $cell]
    dict set uncleared_names [get_full_name $cell] 1
  }
  set gate_count 0
  foreach gate $gates {
    foreach load [gated_loads $gate] {
      set owner [get_full_name [get_cells -of_objects $load]]
      set is_macro [regexp {^fake} [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]]
      if { [dict exists $uncleared_names $owner] || $is_macro } {
        set enable [get_pins -quiet [get_full_name $gate]/ENA]
        if { [llength $enable] != 1 } {
          error "reset paths: clock gate [get_full_name $gate] has no pin ENA"
        }
        lappend targets $enable
        incr gate_count
        break
      }
    }
  }
  set macro_pins 0
  foreach cell $macros {
    foreach pin [macro_inputs $cell] {
      lappend targets $pin
      incr macro_pins
    }
  }

  say ""
  say "reset $port (synchronizer $sync): $cleared registers cleared (at the edges after the assertion:\
    [join $cleared_by_edge {, }]; the rest at once), [llength $uncleared] left uncleared;\
    storage pins searched: [llength $uncleared] register data pins, $gate_count clock gate enables, $macro_pins macro inputs"

  set paths [find_timing_paths -from [get_ports $port] -to $targets -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [$path pin]]
  }
  set ends [lsort -unique $ends]
  say "reset $port: [llength $ends] storage pins reached from $port"
  foreach end [lrange $ends 0 49] {
    say "  reached: $end"
  }
  if { [llength $ends] > 50 } {
    say "  and [expr {[llength $ends] - 50}] more"
  }
  if { [llength $ends] > 0 } {
    incr failed
    # the first paths in full
    report_checks -from [get_ports $port] -to [get_pins [lrange $ends 0 1]] -unconstrained \
      -path_delay max -fields {fanout} -format full > $::env(RESET_PATHS_REPORT).$port.paths
    set text [open $::env(RESET_PATHS_REPORT).$port.paths]
    say [read $text]
    close $text
  }
}

say ""
if { $failed } {
  say "RESET PATHS FAIL: $failed of [expr {[llength $::env(RESET_PATHS_RESETS)] / 2}] resets reach storage that they leave uncleared"
} else {
  say "RESET PATHS PASS: no reset reaches storage that it leaves uncleared"
}
close $report
