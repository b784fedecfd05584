# A probe of the recovery stage's local check, not part of the stage or of any check. It runs in one of two
# parts, each in a session of its own on the kit-update ECO's database, the slow corner and the func SDC:
#   replay  applies the stage's swaps (reports/swaps.rpt) one at a time with the same queries as the stage,
#           then compares the incremental timing that results with a full recomputation of every delay
#   miss    repeats the stage's first step (SLVT to LVT, largest gain first, the stage's local check) with the
#           whole design timed after every swap, and for the first PROBE_CASES swaps that pass the local
#           check and still take the worst setup slack under the floor, reports why the check missed them
source [file join [file dirname [info script]] procedures.tcl]

foreach name {PROBE_PART PROBE_ODB PROBE_SPEF PROBE_SDC PROBE_REPORT PROBE_FLOOR PROBE_THREADS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "probe: $name is not set"
  }
}
set part $::env(PROBE_PART)
if { $part ni {replay miss} } {
  error "probe: unknown part $part"
}
set_thread_count $::env(PROBE_THREADS)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(PROBE_REPORT) w]
proc say { text } {
  puts $::report $text
  puts "probe: $text"
}
say "part $part, start: worst setup [format %.2f [worst_setup]] ps"

# setup slack of every endpoint under 200 ps, by endpoint name
proc endpoint_slacks { } {
  set result [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 200] {
    dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}

if { $part == "replay" } {
  if { ![info exists ::env(PROBE_SWAPS)] || ![file readable $::env(PROBE_SWAPS)] } {
    error "probe: no swap list to replay (PROBE_SWAPS)"
  }
  set by_name [dict create]
  foreach inst [get_cells *] {
    dict set by_name [get_full_name $inst] $inst
  }
  set handle [open $::env(PROBE_SWAPS)]
  gets $handle
  set count 0
  while { [gets $handle line] >= 0 } {
    if { [llength $line] != 4 } {
      error "probe: unparsed line in the swap list: $line"
    }
    lassign $line name from to
    if { ![dict exists $by_name $name] } {
      error "probe: no instance $name"
    }
    set inst [dict get $by_name $name]
    if { [get_property $inst ref_name] != $from } {
      error "probe: $name is [get_property $inst ref_name], not $from"
    }
    set watched [watched_pins $inst]
    swap_cell $inst $to
    worst_slack_of $watched
    incr count
  }
  close $handle
  if { $count == 0 } {
    error "probe: the swap list is empty"
  }
  set incremental_worst [worst_setup]
  set incremental [endpoint_slacks]
  sta::delays_invalid
  set full_worst [worst_setup]
  set full [endpoint_slacks]
  set differ 0
  set largest 0.0
  dict for {endpoint slack} $full {
    if { ![dict exists $incremental $endpoint] } {
      incr differ
      continue
    }
    set difference [expr {[dict get $incremental $endpoint] - $slack}]
    if { abs($difference) > 0.05 } {
      incr differ
    }
    if { abs($difference) > abs($largest) } {
      set largest $difference
    }
  }
  say "$count swaps replayed; worst setup [format %.2f $incremental_worst] ps incremental,\
    [format %.2f $full_worst] ps with every delay recomputed"
  say "[dict size $full] endpoints under 200 ps; $differ differ by more than 0.05 ps;\
    largest difference [format %.2f $largest] ps"
}

if { $part == "miss" } {
  set floor $::env(PROBE_FLOOR)
  set wanted [expr {[info exists ::env(PROBE_CASES)] ? $::env(PROBE_CASES) : 3}]
  set phase {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { ![regexp {^\w+_ASAP7_75t_SL$} $master] } {
      continue
    }
    set lib_cell [get_lib_cells -quiet */$master]
    if { $lib_cell == "" || [get_property $lib_cell is_clock_gate] || [on_clock_net [sta::sta_to_db_inst $inst]] } {
      continue
    }
    lappend phase $inst
  }
  set order {}
  dict for {inst gain} [leakage_gains $phase SL L] {
    if { $gain > 0 } {
      lappend order [list $inst $gain]
    }
  }
  set cases 0
  set tried 0
  foreach item [lsort -real -decreasing -index 1 $order] {
    set inst [lindex $item 0]
    set master [get_property $inst ref_name]
    set target [string range $master 0 end-2]L
    set watched [watched_pins $inst]
    set before [worst_setup]
    swap_cell $inst $target
    incr tried
    set slack [worst_slack_of $watched]
    if { $slack != "" && $slack < $floor } {
      swap_cell $inst $master
      continue
    }
    set after [worst_setup]
    if { $after >= $floor } {
      continue
    }
    incr cases
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_property $path endpoint]
    set points {}
    foreach point [get_property $path points] {
      lappend points [get_property $point pin]
    }
    # the swapped cell's output nets, and the cells of the worst path that they reach on another input
    set side {}
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $out]
      if { $net == "" } {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        foreach pin $points {
          if { [get_property $pin direction] == "output" && [get_cells -of_objects $pin] == $cell } {
            lappend side "[get_full_name $load] (the path leaves by [get_full_name $pin])"
          }
        }
      }
    }
    set on_path 0
    foreach pin [get_pins -of_objects $inst] {
      if { $pin in $points } {
        set on_path 1
      }
    }
    say "case $cases, try $tried: [get_full_name $inst] $master to $target"
    say "  worst setup [format %.2f $before] to [format %.2f $after] ps; the local check read\
      [expr {$slack == "" ? "no timed path" : [format "%.2f ps" $slack]}] on [llength $watched] pins"
    say "  worst path to [get_full_name $endpoint]; the swapped cell on it: [expr {$on_path ? "yes" : "no"}]"
    say "  the swapped cell drives a side input of the path: [expr {[llength $side] ? [join $side {; }] : "none"}]"
    set name [file rootname $::env(PROBE_REPORT)]_case$cases
    report_checks -path_delay max -to $endpoint -fields {slew capacitance input_pins} -digits 2 > ${name}_after.rpt
    swap_cell $inst $master
    report_checks -path_delay max -to $endpoint -fields {slew capacitance input_pins} -digits 2 > ${name}_before.rpt
    if { $cases >= $wanted } {
      break
    }
  }
  say "$cases cases in $tried swaps tried"
  if { $cases == 0 } {
    error "probe: no swap passed the local check and took the worst setup under the floor"
  }
}
close $report
