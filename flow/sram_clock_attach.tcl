set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer { inst } {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
    if { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# net at the top of the buffer chain that drives a net
proc tree_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![is_buffer $driver] } {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# leaf nets of the register tree: driven by a tree buffer, with register clock pins on them
set leaves [dict create]
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] == "CLOCK" } {
      incr registers
    }
  }
  if { $driver != "" && $registers > 0 && [is_buffer $driver] } {
    dict lappend leaves [[tree_root $net] getName] [list $net $driver]
  }
}

# each SRAM clock pin goes to the nearest leaf of the tree that grew from its old net, through a buffer
# of its own beside the SRAM; a leaf sized for its registers would see 25 fF for each SRAM pin and its
# slew would run to hundreds of ps. The buffer hangs one level above the leaf, where no clock gate is
# in the way, to make up for its own delay into the SRAM pins: the SRAM inputs need 50 ps of hold, and
# an SRAM clocked late takes more hold buffers.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 951 "no cell $::env(SRAM_CLOCK_BUFFER) for the SRAM clock buffers"
}
set groups [dict create]
set attached 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
  }
  set best ""
  set best_distance -1
  if { [dict exists $leaves $net_name] } {
    foreach leaf [dict get $leaves $net_name] {
      lassign $leaf net driver
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    $iterm connect [$block findNet $net_name]
    continue
  }
  dict lappend groups [list $inst_name [$best getName]] [list $iterm $x $y]
  incr attached
}

set count 0
dict for {key pins} $groups {
  lassign $key inst_name driver_name
  set driver [$block findInst $driver_name]
  set leaf_input [input_net $driver]
  set parent [driver_of $leaf_input]
  # never onto the clock port's own net, whose driver outside the block would then carry every
  # SRAM buffer and slow the whole tree
  if { $parent != "" && [is_buffer $parent] && [string match BUF* [[$parent getMaster] getName]] &&
       [driver_of [input_net $parent]] != "" } {
    set leaf_input [input_net $parent]
  }
  set name "sram_clock_buffer_$count"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  lassign [lindex $pins 0] iterm x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $leaf_input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  incr count
}
global_connect
detailed_placement
puts "SRAM clock pins on the register tree: $attached of [llength $::sram_clock_pins], through $count buffers"
