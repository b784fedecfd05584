set stage $::env(CHECK_STAGE)
set report_dir $::env(REPORTS_DIR)
set failures 0

proc fail { message } {
  incr ::failures
  puts "check $::stage: FAIL $message"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
set block [ord::get_db_block]

# constraints: a query that matches nothing is an error, pattern by pattern
proc strict_query { command args } {
  set options {}
  set patterns {}
  for { set i 0 } { $i < [llength $args] } { incr i } {
    set word [lindex $args $i]
    if { $word == "-filter" || $word == "-of_objects" } {
      lappend options $word [lindex $args [incr i]]
    } elseif { [string match -* $word] && [llength $word] == 1 } {
      lappend options $word
    } else {
      set patterns [concat $patterns $word]
    }
  }
  if { [lsearch -exact $options -quiet] >= 0 } {
    return [$command {*}$args]
  }
  foreach pattern $patterns {
    if { [llength [$command {*}$options [list $pattern]]] == 0 } {
      error "[string range $command 10 end] [concat $options [list $pattern]] matches nothing"
    }
  }
  set result [$command {*}$args]
  if { [llength $result] == 0 } {
    error "[string range $command 10 end] $args matches nothing"
  }
  return $result
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query { args } "strict_query unchecked_$query {*}\$args"
}
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  fail "constraints: $message"
}
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
source $::env(PLATFORM_DIR)/setRC.tcl

# unconstrained endpoints, missing port delays, unclocked registers, loops
set setup_report $report_dir/check_setup_$stage.rpt
check_setup -verbose > $setup_report
# the asynchronous resets carry a set_max_delay bound instead of an input delay
set handle [open $setup_report]
set warning ""
set listed {}
foreach line [split [read $handle] "\n"] {
  if { [string match "Warning:*" $line] } {
    if { $warning != "" && [llength $listed] > 0 } {
      fail "timing setup: $warning $listed"
    }
    set warning [string range $line 9 end]
    set listed {}
    if { ![string match "*input ports missing set_input_delay*" $warning] } {
      fail "timing setup: $warning"
      set warning ""
    }
  } elseif { $warning != "" && [string trim $line] != "" } {
    set port [string trim $line]
    if { [lsearch -exact $::env(ASYNC_INPUT_PORTS) $port] < 0 } {
      lappend listed $port
    }
  }
}
if { $warning != "" && [llength $listed] > 0 } {
  fail "timing setup: $warning $listed"
}
close $handle

# macros: fixed, inside the core, on the grid, apart
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  fail "no macro found"
}

# supplies: every supply pin on a supply net, and the grid joined up
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 10 } {
  fail "[expr {$unconnected - 10}] more supply pins not on a supply net"
}
set grid_options [expr {$stage == "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_options -error_file $report_dir/check_grid_${net}_$stage.rpt } result] || $result != 1 } {
    fail "power grid of $net is not connected: $result"
  }
}

# placement, once the cells are placed
if { $stage == "place" } {
  if { [catch { check_placement -verbose -report_file_name $report_dir/check_placement.rpt } result] } {
    fail "placement: $result"
  }
}

if { $failures > 0 } {
  puts "check $stage: $failures findings"
  exit 1
}
puts "check $stage: passed"
