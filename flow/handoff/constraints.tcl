foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_MODE_SDC HANDOFF_SDC} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "hand-off constraints: $name is not set"
  }
}

# every corner, so that the reference register of the port budgets is the one nearest the mean at each
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  set library_list "[string toupper $corner]_LIB_FILES"
  if { ![info exists ::env($library_list)] || [llength $::env($library_list)] == 0 } {
    error "hand-off constraints: no libraries for the corner $corner ($library_list is not set)"
  }
  foreach library $::env($library_list) {
    read_liberty -corner $corner $library
  }
}
if { [sta::unit_scale time] != 1e-12 } {
  error "hand-off constraints: the first library sets a time unit of [sta::unit_scale time] s, not 1 ps"
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the routed design has its tree, so the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc $::env(HANDOFF_SDC)

# the drivers are named without the slow library, so that the file reads at every corner
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
