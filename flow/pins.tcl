set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ${name}_lx [expr {double([$box xMin]) / $dbu}]
  set ${name}_ly [expr {double([$box yMin]) / $dbu}]
  set ${name}_ux [expr {double([$box xMax]) / $dbu}]
  set ${name}_uy [expr {double([$box yMax]) / $dbu}]
}
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set column_width [expr {$core_width / 4.0}]

set edge_layer [dict create north $::env(PIN_LAYER_NORTH_SOUTH) south $::env(PIN_LAYER_NORTH_SOUTH) \
  east $::env(PIN_LAYER_EAST_WEST) west $::env(PIN_LAYER_EAST_WEST)]

# spreads ports evenly over a stretch of one edge, in the order given
proc place_on_edge { ports edge from to } {
  upvar 1 edge_layer edge_layer die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set layer [dict get $edge_layer $edge]
  set step [expr {($to - $from) / $count}]
  if { $step < 0.096 } {
    utl::error FLW 910 "$count pins do not fit between $from and $to on the $edge edge"
  }
  set i 0
  foreach port $ports {
    set position [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north { set location [list $position $die_uy] }
      south { set location [list $position $die_ly] }
      east { set location [list $die_ux $position] }
      west { set location [list $die_lx $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# bus bits of one lane (slot or port) of every bus with this prefix, field by field
proc lane_bits { prefix lane lanes } {
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp "^(${prefix}\[a-z0-9_\]+)\\\[(\[0-9\]+)\\\]$" $name -> bus bit] } {
      dict lappend buses $bus $bit
    }
  }
  set result {}
  foreach bus [lsort [dict keys $buses]] {
    set bits [lsort -integer [dict get $buses $bus]]
    set width [expr {[lindex $bits end] + 1}]
    if { $width % $lanes != 0 } {
      utl::error FLW 911 "$bus has $width bits, not a multiple of $lanes lanes"
    }
    set lane_width [expr {$width / $lanes}]
    for { set bit [expr {$lane * $lane_width}] } { $bit < ($lane + 1) * $lane_width } { incr bit } {
      lappend result "$bus\[$bit\]"
    }
  }
  return $result
}

proc port_names { pattern } {
  set result {}
  foreach port [get_ports $pattern] {
    lappend result [get_name $port]
  }
  return [lsort -dictionary $result]
}

# north: dispatch slot k and credits of queue k above column k; clock, reset and ready at the middle
set middle [expr {$core_lx + $core_width / 2.0}]
set middle_gap 3.0
set inset 0.5
for { set k 0 } { $k < 4 } { incr k } {
  set from [expr {$core_lx + $k * $column_width + $inset}]
  set to [expr {$core_lx + ($k + 1) * $column_width - $inset}]
  if { $k == 1 } {
    set to [expr {$middle - $middle_gap}]
  }
  if { $k == 2 } {
    set from [expr {$middle + $middle_gap}]
  }
  place_on_edge [concat [lane_bits disp_ $k 4] [lane_bits crd_ $k 4]] north $from $to
}
place_on_edge {disp_ready rst_n clk} north [expr {$middle - 1.2}] [expr {$middle + 0.6}]

# south: issue port k below column k
for { set k 0 } { $k < 4 } { incr k } {
  set from [expr {$core_lx + $k * $column_width + $inset}]
  set to [expr {$core_lx + ($k + 1) * $column_width - $inset}]
  place_on_edge [lane_bits iss_ $k 4] south $from $to
}

# east: flush and retire beside the checkpoint SRAM, load tags at the entry band
set strip_bottom [expr {$core_uy - $::env(RENAME_STRIP_UM)}]
place_on_edge [concat [port_names fl_*] [port_names rt_*]] east [expr {$strip_bottom + $inset}] [expr {$core_uy - $inset}]

set payload_height 0.0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster $::env(PAYLOAD_MACRO)]
  if { $master != "NULL" } {
    set payload_height [expr {double([$master getHeight]) / $dbu}]
  }
}
set sram_top [expr {$core_ly + $::env(ISSUE_BAND_UM) + $payload_height}]
set entry_middle [expr {($sram_top + $strip_bottom) / 2.0}]
place_on_edge [port_names ld_*] east [expr {$entry_middle - 3.0}] [expr {$entry_middle + 3.0}]

# west: chain k at the height of its band, the ring node and chain 7 between bands 3 and 4
set chains $::env(SCAN_CHAINS)
set band [expr {$core_height / ($chains - 1)}]
for { set k 0 } { $k < $chains - 1 } { incr k } {
  set centre [expr {$core_uy - ($k + 0.5) * $band}]
  place_on_edge [list "scan_in\[$k\]" "scan_out\[$k\]"] west [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}
set last [expr {$chains - 1}]
set ring_ports [concat "scan_out\[$last\]" [port_names ring_out_*] ring_clk ring_rst_n [port_names ring_in_*] "scan_in\[$last\]"]
set ring_centre [expr {$core_uy - 4 * $band}]
set ring_half [expr {min(0.35 * $band, 0.1 * [llength $ring_ports])}]
place_on_edge $ring_ports west [expr {$ring_centre - $ring_half}] [expr {$ring_centre + $ring_half}]
set test_centre [expr {$core_uy - 3 * $band}]
place_on_edge {test_mode scan_en} west [expr {$test_centre - 0.5}] [expr {$test_centre + 0.5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 912 "pins without a place: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] placed on their edges"
