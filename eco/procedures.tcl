proc worst_slack { corner side } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# setup and hold at both corners, and the electrical misses, as one line and two report files
proc report_stage { stage } {
  set report $::eco_dir/reports/$stage
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend figures "$corner.$side [format %.1f [worst_slack $corner $side]]"
    }
  }
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.timing.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report.timing.rpt
  report_tns -digits 1 >> $report.timing.rpt
  report_tns -min -digits 1 >> $report.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
  set electrical 0
  set handle [open $report.electrical.rpt]
  foreach line [split [read $handle] "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      incr electrical
    }
  }
  close $handle
  puts "eco $stage: [join $figures {, }] ps; $electrical electrical misses"
}

proc slack_through { instance } {
  set worst ""
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc output_net { instance } {
  return [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
}

# microns of an instance's right edge and its row, for a buffer placed beside it
proc right_of { instance } {
  set box [[[ord::get_db_block] findInst [get_full_name $instance]] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMax]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

# every instance with its master, place, status and nets, to find later what the ECO changed
proc snapshot { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $nets]
  }
  return $state
}

proc changed_instances { start } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] } {
      lappend changed $name
      continue
    }
    lassign [dict get $start $name] master location orient
    if { [[$inst getMaster] getName] != $master || [$inst getLocation] != $location || [$inst getOrient] != $orient } {
      lappend changed $name
    }
  }
  return $changed
}
