foreach name {HANDOFF_CORNER HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODEL_SDC HANDOFF_LIBERTY HANDOFF_LIBRARY} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "timing model: $name is not set"
  }
}

# one corner a session, since a session with several writes the slow clock-to-output into every view
set corner $::env(HANDOFF_CORNER)
set library_list "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($library_list)] || [llength $::env($library_list)] == 0 } {
  error "timing model: no libraries for the corner $corner ($library_list is not set)"
}
foreach library $::env($library_list) {
  read_liberty $library
}
if { [sta::unit_scale time] != 1e-12 } {
  error "timing model: the first library sets a time unit of [sta::unit_scale time] s, not 1 ps"
}

read_db $::env(HANDOFF_DB)

# Input drivers are left out, because a model that counts the clock port's driving cell puts its delay into
# every arc, and the top brings its own drivers.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set dropped 0
set drivers {}
set command ""
foreach line $lines {
  append command $line "\n"
  if { ![info complete $command] || [regexp {\\\n$} $command] } {
    continue
  }
  if { [regexp {^\s*set_driving_cell\s} $command] } {
    incr dropped
    lappend drivers $command
  } else {
    append kept $command
  }
  set command ""
}
if { [string trim $command] != "" } {
  error "timing model: $::env(HANDOFF_SDC) ends inside a command"
}
set model_sdc [open $::env(HANDOFF_MODEL_SDC) w]
puts -nonewline $model_sdc $kept
close $model_sdc
puts "timing model: $dropped set_driving_cell commands left out of $::env(HANDOFF_MODEL_SDC)"

read_sdc $::env(HANDOFF_MODEL_SDC)

# the port loads of the constraints are timed right only once the parasitics are read after them
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIBERTY)

# Ports whose paths the SDC bounds by set_max_delay -ignore_clock_latency (the asynchronous resets) get their
# checks from a second model written with ideal clocks: the model above folds the clock's insertion delay into
# their checks, which the bound leaves out, so at the top those checks would be looser than the block's by the
# insertion delay. scripts/model_patch.py puts the second model's groups of these ports into the first.
if { [info exists ::env(HANDOFF_IDEAL_LIBERTY)] && $::env(HANDOFF_IDEAL_LIBERTY) != "" } {
  set bounded {}
  set command ""
  foreach line [split $kept "\n"] {
    append command $line "\n"
    if { ![info complete $command] || [regexp {\\\n$} $command] } {
      continue
    }
    set text [string map {"\\\n" " "} $command]
    set command ""
    if { ![regexp {^\s*set_max_delay\s} $text] || ![regexp -- {-ignore_clock_latency} $text] } {
      continue
    }
    if { [regexp -- {-from\s+\[get_clocks} $text] } {
      # a bound between clocks holds the block's crossings inside, which the model does not time
      continue
    }
    if { [regexp -- {-(to|through|rise_to|fall_to)\M} $text] } {
      error "timing model: a bound that ignores clock latency ends at a named point, which the model cannot hold: $text"
    }
    if { ![regexp -- {-from\s+(.*)\s+\S+\s*$} $text -> from] } {
      error "timing model: cannot read the start of $text"
    }
    foreach port [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      if { ![string match "get_ports*" $port] } {
        lappend bounded $port
      }
    }
  }
  if { [llength $bounded] == 0 } {
    error "timing model: no port is bounded with -ignore_clock_latency, so no ideal-clock model is wanted"
  }
  set file [open $::env(HANDOFF_IDEAL_PORTS) w]
  puts $file [join [lsort $bounded] "\n"]
  close $file
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_IDEAL_LIBERTY)
  puts "timing model: ideal-clock checks of [lsort $bounded] in $::env(HANDOFF_IDEAL_LIBERTY)"
}

# The model gives each input one lumped capacitance, the wire's and the pins' together, into which a driver at the
# top is slower than into the routed net, whose resistance shields part of it: the early arrival at the port, and
# so its hold, would be later than in the flat timing. Each input's early arrival into the routed net, driven by
# the SDC's driving cell with no input delay, lets scripts/model_patch.py set the early capacitance of the pin
# (the low end of its capacitance ranges) to the lumped load that the driver meets as early.
if { [info exists ::env(HANDOFF_DRIVES)] && $::env(HANDOFF_DRIVES) != "" } {
  if { [llength $drivers] == 0 } {
    error "timing model: $::env(HANDOFF_SDC) drives no input, so no early load can be measured"
  }
  foreach command $drivers {
    eval $command
  }
  set cells {}
  foreach command $drivers {
    if { ![regexp -- {-lib_cell\s+(\S+)} $command -> cell] } {
      error "timing model: a driving cell without -lib_cell: $command"
    }
    lappend cells $cell
  }
  set cells [lsort -unique $cells]
  if { [llength $cells] != 1 } {
    error "timing model: the inputs have the driving cells $cells, not one"
  }
  set lib_cell [get_lib_cells */[lindex $cells 0]]
  if { [llength $lib_cell] != 1 } {
    error "timing model: the driving cell [lindex $cells 0] is in [llength $lib_cell] libraries, not one"
  }
  set clock [lindex [get_clocks *] 0]
  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock $clock $inputs
  set lines [list "driver [lindex $cells 0] [get_property [get_property $lib_cell library] filename]"]
  # the first point of an early path from the port holds the port's arrival, the driver's delay into its net;
  # a port with no early path (no hold check) keeps its capacitance
  foreach port $inputs {
    set line [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay min]
      if { [llength $ends] == 0 } {
        append line " -"
        continue
      }
      set point [lindex [get_property [lindex $ends 0] points] 0]
      if { [get_full_name [get_property $point pin]] != [get_full_name $port] } {
        error "timing model: the early path from [get_full_name $port] does not start at the port"
      }
      append line " [get_property $point arrival]"
    }
    lappend lines $line
  }
  set file [open $::env(HANDOFF_DRIVES) w]
  puts $file [join $lines "\n"]
  close $file
  puts "timing model: early drive delays of [llength $inputs] inputs in $::env(HANDOFF_DRIVES)"
}
