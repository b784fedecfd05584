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
set command ""
foreach line $lines {
  append command $line "\n"
  if { ![info complete $command] || [regexp {\\\n$} $command] } {
    continue
  }
  if { [regexp {^\s*set_driving_cell\s} $command] } {
    incr dropped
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
