source [file join [file dirname [info script]] procedures.tcl]

set out $::env(RESULTS_DIR)
file mkdir $out/reports
set_thread_count $::env(LEAKAGE_THREADS)
set started [clock seconds]

# setup floor and guard, in ps
set floor [expr {$::env(LEAKAGE_SETUP_FLOOR) + $::env(LEAKAGE_SETUP_GUARD)}]
set swap_registers $::env(LEAKAGE_SWAP_REGISTERS)

# cells banned by the kit update, in every flavour
set handle [open $::env(LEAKAGE_BANNED)]
set banned [split [string trim [read $handle]] "\n"]
close $handle
if { [llength $banned] == 0 } {
  error "no banned cell listed in $::env(LEAKAGE_BANNED)"
}

# the slow corner alone, as sign-off times it, so that the port budgets take its mean clock arrival
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(LEAKAGE_START_ODB)
read_spef $::env(LEAKAGE_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAKAGE_FUNC_SDC)
set_propagated_clock [all_clocks]
set start_setup [worst_setup]
puts "leakage: start, worst setup [format %.1f $start_setup] ps"

# The guard keeps swaps clear of the floor. A start between the floor and the guard leaves less than
# the guard, and paths there hold no swap to take back, so the floor alone is the bound; a start under
# the floor stops here.
if { $start_setup < $::env(LEAKAGE_SETUP_FLOOR) } {
  error "leakage: the start's worst setup, [format %.1f $start_setup] ps, is under the floor of $::env(LEAKAGE_SETUP_FLOOR) ps"
}
if { $start_setup < $floor } {
  set floor $::env(LEAKAGE_SETUP_FLOOR)
  puts "leakage: the start is within the guard, so swaps keep the floor of $floor ps alone"
}

# candidates
# clock-tree buffers and gates keep their cells, and so do fill, decap and taps, which have no timing view.
# instances are handled as objects of the timer, since their names hold brackets.
set candidates {}
set kept [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { ![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour] } {
    dict incr kept "other masters"
    continue
  }
  set lib_cell [get_lib_cells -quiet */$master]
  if { $lib_cell == "" } {
    dict incr kept "no timing view"
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if { [get_property $lib_cell is_clock_gate] } {
    dict incr kept "clock gates"
    continue
  }
  set sequential [get_property $lib_cell is_sequential]
  if { !$sequential && [on_clock_net $db_inst] } {
    dict incr kept "clock-tree cells"
    continue
  }
  if { $sequential && !$swap_registers } {
    dict incr kept "registers"
    continue
  }
  if { $flavour == "R" } {
    continue
  }
  lappend candidates $inst
}
dict for {reason count} $kept {
  puts "leakage: $count instances kept: $reason"
}
puts "leakage: [llength $candidates] instances in SLVT or LVT may be swapped"

# SLVT to LVT first, since that step saves about five times what LVT to RVT saves; each step takes the
# instances with the largest gain first. A second round in small batches tries every instance that is left
# again, since the swaps and take-backs after its first try changed its paths.
set swaps [dict create]
set slacks [dict create]

foreach {from to batch_size} [list SL L $::env(LEAKAGE_BATCH) L R $::env(LEAKAGE_BATCH) \
    SL L $::env(LEAKAGE_RETRY_BATCH) L R $::env(LEAKAGE_RETRY_BATCH)] {
  set phase {}
  foreach inst $candidates {
    if { [string match *_ASAP7_75t_$from [get_property $inst ref_name]] } {
      lappend phase $inst
    }
  }
  set order {}
  dict for {inst gain} [leakage_gains $phase $from $to] {
    if { $gain > 0 } {
      lappend order [list $inst $gain]
    }
  }
  set tried 0
  set refused 0
  set undone 0
  set batch [dict create]
  foreach item [lsort -real -decreasing -index 1 $order] {
    set inst [lindex $item 0]
    set master [get_property $inst ref_name]

    # an earlier swap that was taken back may have left the instance in another flavour
    if { ![string match *_ASAP7_75t_$from $master] } {
      continue
    }
    incr tried
    set target [string range $master 0 end-[string length $from]]$to
    if { $target in $banned } {
      continue
    }
    set watched [watched_pins $inst]
    swap_cell $inst $target
    if { [get_property $inst ref_name] != $target } {
      error "[get_full_name $inst] did not take the cell $target"
    }
    set slack [worst_slack_of $watched]
    if { $slack != "" && $slack < $floor } {
      swap_cell $inst $master
      incr refused
      continue
    }
    dict set batch $inst $master
    dict set slacks $inst $slack

    # the local check misses the sum of small changes on shared paths, so the whole design is timed
    # after every few hundred swaps
    if { [dict size $batch] >= $batch_size } {
      incr undone [settle $batch $floor]
      set batch [dict create]
    }
  }
  incr undone [settle $batch $floor]
  puts "leakage: $from to $to in batches of $batch_size, [expr {$tried - $refused - $undone}] of $tried swapped,\
    $refused refused by the local check, $undone taken back in the batches"
  puts "leakage: worst setup [format %.1f [worst_setup]] ps"
}

# swaps that leave a slew or capacitance miss are taken back
set electrical [electrical_misses]
set undone 0
while { [llength $electrical] > 0 } {
  set changed 0
  foreach pin $electrical {
    set driver [driver_instance $pin]
    if { $driver != "" && [dict exists $swaps $driver] } {
      swap_cell $driver [lindex [dict get $swaps $driver] 0]
      dict unset swaps $driver
      incr undone
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
  set electrical [electrical_misses]
}
puts "leakage: $undone swaps taken back for slew or capacitance, [llength $electrical] misses left"

set report [open $out/reports/swaps.rpt w]
puts $report [format "%-64s %-24s %-24s %10s" instance from to "slack ps"]
dict for {inst change} $swaps {
  lassign $change master target
  set slack [dict get $slacks $inst]
  puts $report [format "%-64s %-24s %-24s %10s" [get_full_name $inst] $master $target \
    [expr {$slack == "" ? "untimed" : [format %.1f $slack]}]]
}
close $report

# what keeps the rest: the slack through each cell left in SLVT or LVT, and the endpoints of its worst path
set kept_report [open $out/reports/kept.rpt w]
foreach flavour {SL L} {
  set bins [dict create]
  set endpoints [dict create]
  set count 0
  foreach inst $candidates {
    if { ![string match *_ASAP7_75t_$flavour [get_property $inst ref_name]] } {
      continue
    }
    incr count
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    set slack [worst_slack_of $pins]
    if { $slack == "" } {
      dict incr bins untimed
      continue
    }
    dict incr bins [expr {min(int(floor($slack / 10.0)) * 10, 150)}]
    set path [lindex [find_timing_paths -path_delay max -through [lindex $pins 0] -group_path_count 1] 0]
    regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} group
    dict incr endpoints [regsub -all {[0-9]+} $group N]
  }
  puts $kept_report "$count instances left in the flavour $flavour, by the setup slack through them, ps:"
  foreach bin [lsort -dictionary [dict keys $bins]] {
    set label [expr {$bin == "untimed" ? $bin : ($bin == 150 ? "150 and over" : "$bin to [expr {$bin + 10}]")}]
    puts $kept_report [format "  %-14s %6d" $label [dict get $bins $bin]]
  }
  puts $kept_report "the endpoints of their worst paths, by name:"
  set ranked {}
  dict for {group number} $endpoints {
    lappend ranked [list $group $number]
  }
  foreach item [lrange [lsort -integer -decreasing -index 1 $ranked] 0 14] {
    puts $kept_report [format "  %6d  %s" [lindex $item 1] [lindex $item 0]]
  }
  puts $kept_report ""
}
close $kept_report

# totals by direction
set directions [dict create]
dict for {inst change} $swaps {
  lassign $change master target
  regexp {_(SL|L|R)$} $master -> from
  regexp {_(SL|L|R)$} $target -> to
  dict incr directions "$from to $to"
}
dict for {direction count} $directions {
  puts "leakage: $count instances $direction"
}
puts "leakage: [dict size $swaps] instances swapped, worst setup [format %.1f [worst_setup]] ps"

# the routed result, extracted again at the raised capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LEAKAGE_RCX_RULES)
write_spef $out/6_final.spef
puts "leakage: [expr {[clock seconds] - $started}] s"

# the fill and tap cells carry no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_db $out/leakage.odb
write_def $out/final.def
write_verilog -remove_cells $physical $out/final.v
