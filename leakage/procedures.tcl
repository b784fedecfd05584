# the scan_en tree and the scan-out buffers are set dont_touch only to keep the placer from removing them, so
# they change flavour like other cells and keep the flag
proc swap_cell { inst master } {
  set db_inst [sta::sta_to_db_inst $inst]
  set untouchable [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst $master
  $db_inst setDoNotTouch $untouchable
}

proc worst_setup { } {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# a cell of the clock network touches a net that the tree builder marked as a clock net
proc on_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# leakage of each instance at the loaded corner, in W
proc leakages { instances } {
  set by_name [dict create]
  foreach inst $instances {
    dict set by_name [get_full_name $inst] $inst
  }
  with_output_to_variable text { report_power -instances $instances -digits 9 }
  set found [dict create]
  foreach line [split $text "\n"] {
    set name [lindex $line 4]
    if { [llength $line] == 5 && [dict exists $by_name $name] && [string is double -strict [lindex $line 2]] } {
      dict set found [dict get $by_name $name] [lindex $line 2]
    }
  }
  foreach inst $instances {
    if { ![dict exists $found $inst] } {
      error "no leakage reported for [get_full_name $inst]"
    }
  }
  return $found
}

# leakage saved by moving each instance from one flavour of its cell to another; the instances keep their cells
proc leakage_gains { instances from to } {
  set before [leakages $instances]
  foreach inst $instances {
    set master [get_property $inst ref_name]
    swap_cell $inst [string range $master 0 end-[string length $from]]$to
  }
  set after [leakages $instances]
  set gains [dict create]
  foreach inst $instances {
    set master [get_property $inst ref_name]
    swap_cell $inst [string range $master 0 end-[string length $to]]$from
    dict set gains $inst [expr {[dict get $before $inst] - [dict get $after $inst]}]
  }
  return $gains
}

# a swap changes the delays through the cell and the load on the cells that drive it
proc watched_pins { inst } {
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}

# worst setup slack of the paths through the pins, in ps; empty where no path is timed
proc worst_slack_of { pins } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack == "INF" || $slack == "" } {
      continue
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# pins that miss a slew, capacitance or fanout limit
proc electrical_misses { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# the instance that drives the net of a pin
proc driver_instance { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    return ""
  }
  if { [get_property $pin direction] != "output" } {
    set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $pin] != 1 } {
      return ""
    }
  }
  return [get_cells -of_objects $pin]
}

# takes back the swaps of the batch, a dict of instances and their cells before it, that lie on paths under
# the floor, until none is left. Where no swap of the batch lies on such a path, the earlier swaps on it
# go back to their first cell, and after those the swaps that load its nets. The rest of the batch stands.
# Returns the number of swaps taken back.
proc settle { batch floor } {
  set undone [dict create]
  set reach 0
  while { [worst_setup] < $floor } {
    set found 0
    foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set instances [list [get_cells -of_objects $pin]]
        if { $reach == 2 && [get_property $pin direction] == "output" } {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            lappend instances [get_cells -of_objects $load]
          }
        }
        foreach inst $instances {
          if { [dict exists $batch $inst] && ![dict exists $undone $inst] } {
            swap_cell $inst [dict get $batch $inst]
            dict set undone $inst 1
            set found 1
          } elseif { $reach > 0 && [dict exists $::swaps $inst] } {
            swap_cell $inst [lindex [dict get $::swaps $inst] 0]
            dict unset ::swaps $inst
            dict incr undone earlier
            set found 1
          }
        }
      }
    }
    if { $found } {
      set reach 0
    } elseif { $reach < 2 } {
      incr reach
    } else {
      error "settle: the paths under [format %.1f $floor] ps hold no swap"
    }
  }
  dict for {inst master} $batch {
    if { ![dict exists $undone $inst] } {
      take_swap $inst $master
    }
  }
  set count [dict size $undone]
  if { [dict exists $undone earlier] } {
    set count [expr {$count - 1 + [dict get $undone earlier]}]
  }
  return $count
}

# a swap that stands; the instance keeps its first cell as the one to go back to
proc take_swap { inst master } {
  if { [dict exists $::swaps $inst] } {
    set master [lindex [dict get $::swaps $inst] 0]
  }
  dict set ::swaps $inst [list $master [get_property $inst ref_name]]
}
