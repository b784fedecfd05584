# Times the block's ports in one mode at one corner, one of two ways:
#   flat   the hand-off netlist with its parasitics and the standalone SDC of the mode;
#   model  a small top that holds the block as its Liberty model, with the same clocks at the block's clock pins,
#          the same input and output delays, driving cells and loads.
# The flat session writes the top's SDC: the standalone SDC with every delay that counts from a register's clock
# pin inside the block (-reference_pin) turned into a delay from the clock's edge, by the arrival of that clock
# pin in the flat timing, and with the boundary of the run added to both. Each session writes, for every input
# port its worst setup and hold path and for every output its worst late and early path, as one JSON line each,
# and the clock latency report; scripts/model_check.py compares the two ways.
foreach name {MODEL_CHECK_WAY HANDOFF_CORNER MODEL_CHECK_SDC MODEL_CHECK_OUT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "model check: $name is not set"
  }
}
set way $::env(MODEL_CHECK_WAY)
set out $::env(MODEL_CHECK_OUT)
file mkdir $out

# one corner a session
set corner $::env(HANDOFF_CORNER)
set library_list "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($library_list)] || [llength $::env($library_list)] == 0 } {
  error "model check: no libraries for the corner $corner ($library_list is not set)"
}
foreach library $::env($library_list) {
  read_liberty $library
}
if { [sta::unit_scale time] != 1e-12 } {
  error "model check: the first library sets a time unit of [sta::unit_scale time] s, not 1 ps"
}

# the boundary of the run: the SDC's own, or another driving cell and load at every port
set boundary {}
if { [info exists ::env(MODEL_CHECK_DRIVER)] && $::env(MODEL_CHECK_DRIVER) != "" } {
  lappend boundary "set_driving_cell -lib_cell $::env(MODEL_CHECK_DRIVER) -pin Y \[all_inputs\]"
}
if { [info exists ::env(MODEL_CHECK_LOAD)] && $::env(MODEL_CHECK_LOAD) != "" } {
  lappend boundary "set_load -pin_load $::env(MODEL_CHECK_LOAD) \[get_ports *\]"
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc names { objects } {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort -dictionary $result]
}

proc write_text { path text } {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

if { $way == "flat" } {
  foreach name {HANDOFF_NETLIST HANDOFF_SPEF} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
      error "model check: $name is not set"
    }
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design isq
  set sdc "$out/flat.sdc"
  write_text $sdc "[read_text $::env(MODEL_CHECK_SDC)]\n[join $boundary \n]\n"
  read_sdc $sdc
  read_spef $::env(HANDOFF_SPEF)
} elseif { $way == "model" } {
  foreach name {MODEL_CHECK_LIBERTY MODEL_CHECK_TOP} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
      error "model check: $name is not set"
    }
  }
  read_liberty $::env(MODEL_CHECK_LIBERTY)
  read_verilog $::env(MODEL_CHECK_TOP)
  link_design isq_top
  if { [llength [get_cells -hierarchical *]] != 1 } {
    error "model check: the top holds [llength [get_cells -hierarchical *]] instances, not the one model"
  }
  read_sdc $::env(MODEL_CHECK_SDC)
} else {
  error "model check: MODEL_CHECK_WAY is $way, not flat or model"
}

# the top's SDC, from the flat timing: a delay from a register's clock pin becomes a delay from the clock's edge,
# from the late arrival of that pin where the port launches for setup or captures for hold, and from the early
# one where it launches for hold or captures for setup; CRPR between that pin and the block's own registers is
# left out, since the top's registers share no clock path with them
if { $way == "flat" } {
  set top_sdc {}
  set converted 0
  set command ""
  foreach line [split [read_text $::env(MODEL_CHECK_SDC)] "\n"] {
    append command $line "\n"
    if { ![info complete $command] || [regexp {\\\n$} $command] } {
      continue
    }
    set text [string trimright $command "\n"]
    set command ""
    if { [regexp {^current_design\s} $text] } {
      lappend top_sdc "current_design isq_top"
      continue
    }
    if { [regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $text \
            -> verb direction value middle pin rest] } {
      if { [regexp -- {-max\M} $middle] } {
        set late [expr { $direction == "input" }]
      } elseif { [regexp -- {-min\M} $middle] } {
        set late [expr { $direction == "output" }]
      } else {
        error "model check: a delay with neither -max nor -min: $text"
      }
      set property [expr { $late ? "arrival_max_rise" : "arrival_min_rise" }]
      set arrival [get_property [get_pins $pin] $property]
      if { ![string is double -strict $arrival] } {
        error "model check: no $property at $pin"
      }
      set shifted [expr { $direction == "input" ? $value + $arrival : $value - $arrival }]
      lappend top_sdc [format "%s %.4f %s%s" $verb $shifted $middle $rest]
      incr converted
      continue
    }
    if { [regexp {reference_pin} $text] } {
      error "model check: a command with -reference_pin that is not a port delay: $text"
    }
    lappend top_sdc $text
  }
  if { [string trim $command] != "" } {
    error "model check: $::env(MODEL_CHECK_SDC) ends inside a command"
  }
  if { [regexp -line {^create_clock .*-waveform} [read_text $::env(MODEL_CHECK_SDC)]] } {
    error "model check: a clock of $::env(MODEL_CHECK_SDC) has its own waveform, which the clock pin arrivals do not follow"
  }
  if { $converted == 0 } {
    error "model check: no port delay counts from a register's clock pin in $::env(MODEL_CHECK_SDC)"
  }
  lappend top_sdc {*}$boundary
  write_text "$out/top.sdc" "[join $top_sdc \n]\n"
  puts "model check: $converted port delays counted from the clock's edge in $out/top.sdc"
}

# one JSON line a port and path type
set report "$out/report.tmp"
set lines {}
set ports 0
foreach port [names [all_inputs -no_clocks]] {
  foreach delay {max min} {
    report_checks -from [get_ports $port] -path_delay $delay -format json > $report
    lappend lines "{\"port\": \"$port\", \"direction\": \"input\", \"delay\": \"$delay\", \"report\": [string map {\n { }} [read_text $report]]}"
  }
  incr ports
}
foreach port [names [all_outputs]] {
  foreach delay {max min} {
    report_checks -to [get_ports $port] -path_delay $delay -format json > $report
    lappend lines "{\"port\": \"$port\", \"direction\": \"output\", \"delay\": \"$delay\", \"report\": [string map {\n { }} [read_text $report]]}"
  }
  incr ports
}
# paths from an input to an output through the block, constrained or not
report_checks -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -group_path_count 1000 \
  -path_delay max -format json > $report
lappend lines "{\"port\": \"*\", \"direction\": \"through\", \"delay\": \"max\", \"report\": [string map {\n { }} [read_text $report]]}"
write_text "$out/ports.jsonl" "[join $lines \n]\n"
file delete $report
puts "model check: $ports ports timed, [llength $lines] reports in $out/ports.jsonl"

# insertion delay of each clock, with the model's own clock tree arcs
set latency {}
foreach clock [names [get_clocks *]] {
  report_clock_latency -include_internal_latency -clock $clock > $report
  lappend latency "clock $clock" [read_text $report]
}
write_text "$out/latency.txt" [join $latency \n]
file delete $report

# the model's clock pins: the timer leaves the model's own clock tree arcs underated, and the compare derates
# them from the arrival at the pin on
if { $way == "model" } {
  set arrivals {}
  foreach clock [names [get_clocks *]] {
    foreach source [get_property [get_clocks $clock] sources] {
      set pin [get_pins "u_isq/[get_full_name $source]"]
      # arrivals count from the clock's rising edge at 0: a falling edge's from half the period, as every clock
      # of the SDC has the default waveform
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set edge_time [expr { $edge == "rise" ? 0.0 : $period / 2.0 }]
        set early [expr { [get_property $pin arrival_min_$edge] - $edge_time }]
        set late [expr { [get_property $pin arrival_max_$edge] - $edge_time }]
        lappend arrivals "$clock $edge $early $late"
      }
    }
  }
  write_text "$out/clock_pins.txt" "[join $arrivals \n]\n"
}
