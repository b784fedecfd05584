set block [ord::get_db_block]

# a first placement to order the chains by
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY)
}

# port that a clock pin traces back to, through buffers, inverters and clock gates
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    set clock_input ""
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        lappend inputs $input
        if { [[$input getMTerm] getSigType] == "CLOCK" } {
          set clock_input $input
        }
      }
    }
    if { $clock_input != "" } {
      set iterm $clock_input
    } elseif { [llength $inputs] == 1 } {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return $iterm
    }
  }
  return ""
}

# a flop that a register of the other clock feeds within a few gates is a synchronizer's first stage
proc first_stage { inst } {
  set own [clock_source [clock_pin $inst]]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach candidate [$net getITerms] {
        if { ![$candidate isOutputSignal] } {
          continue
        }
        set driver [$candidate getInst]
        set clock [clock_pin $driver]
        if { $clock != "" } {
          if { [clock_source $clock] != $own } {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# from the west along the upper half of a band, and back along the lower half
proc snake { flops } {
  set sorted [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set upper [lsort -real -increasing -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set lower [lsort -real -decreasing -index 1 [lrange $sorted $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 940 "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc attach { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc add_buffer { name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::scan_buffers $buffer
  return $buffer
}

proc buffer_pin { buffer direction } {
  foreach iterm [$buffer getITerms] {
    if { ($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal]) } {
      return $iterm
    }
  }
  utl::error FLW 941 "$::env(SCAN_BUFFER) has no $direction pin"
}

# removes drivers left without a load, such as the tie that held a scan output low
proc prune { insts } {
  while { [llength $insts] > 0 } {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
          set used 1
        }
      }
    }
    if { $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        foreach candidate [$net getITerms] {
          if { [$candidate isOutputSignal] } {
            lappend insts [$candidate getInst]
          }
        }
      }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
}

# scan flops by clock
set ring_clock $::env(SCAN_RING_CLOCK)
set core_flops {}
set ring_flops {}
set first_stages [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] == "NULL" || [$master findMTerm SE] == "NULL" } {
    continue
  }
  set clock [clock_source [clock_pin $inst]]
  lassign [centre $inst] x y
  if { $clock == $ring_clock } {
    lappend ring_flops [list $inst $x $y]
  } elseif { $clock == $::env(SCAN_CORE_CLOCK) } {
    lappend core_flops [list $inst $x $y]
  } else {
    utl::error FLW 942 "scan flop [$inst getName] is clocked from '$clock'"
  }
  if { [first_stage $inst] } {
    dict set first_stages [$inst getName] 1
  }
}

puts "scan: [llength $core_flops] core and [llength $ring_flops] ring flops,\
  [dict size $first_stages] of them capture from the other clock"

# chains 0 to 6: bands of the core clock's flops from north to south, equal in count
set chains {}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set sorted [lsort -real -decreasing -index 2 $core_flops]
set total [llength $sorted]
for { set k 0 } { $k < $core_chains } { incr k } {
  set from [expr {$k * $total / $core_chains}]
  set to [expr {($k + 1) * $total / $core_chains - 1}]
  lappend chains [snake [lrange $sorted $from $to]]
}
lappend chains [snake $ring_flops]

# no chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  if { [llength $chain] == 0 } {
    utl::error FLW 944 "chain [llength $ordered] has no flop"
  }
  set last [expr {[llength $chain] - 1}]
  while { $last > 0 && [dict exists $first_stages [[lindex $chain $last] getName]] } {
    incr last -1
  }
  if { $last < 0 || [dict exists $first_stages [[lindex $chain $last] getName]] } {
    utl::error FLW 943 "a chain holds only synchronizer first stages"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend ordered $chain
}
set chains $ordered

# stitch: scan_in[k], SI from the QN before, scan_out[k] through a buffer
set ::scan_buffers {}
set k 0
foreach chain $chains {
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    attach [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
  }

  set out_net [port_net "scan_out\[$k\]"]
  set old_drivers {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  prune $old_drivers
  lassign [centre [lindex $chain end]] x y
  set buffer [add_buffer "scan_out_buffer_$k" $x $y]
  attach [buffer_pin $buffer in] $previous
  attach [buffer_pin $buffer out] $out_net

  puts [format "scan chain %d: %d flops, %s to %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr k
}

# scan_en tree: groups of neighbours along the chains, a level at a time
set scan_enable [port_net scan_en]
set loads {}
foreach chain $chains {
  foreach inst $chain {
    lappend loads [$inst findITerm SE]
  }
}
set fanout $::env(SCAN_BUFFER_FANOUT)
set level 0
set buffers 0
while { [llength $loads] > $fanout } {
  set inputs {}
  for { set start 0 } { $start < [llength $loads] } { incr start $fanout } {
    set group [lrange $loads $start [expr {$start + $fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "scan_en_buffer_${level}_[expr {$start / $fanout}]"
    set buffer [add_buffer $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [odb::dbNet_create $block "${name}_out"]
    attach [buffer_pin $buffer out] $net
    foreach iterm $group {
      attach $iterm $net
    }
    lappend inputs [buffer_pin $buffer in]
    incr buffers
  }
  set loads $inputs
  incr level
}
foreach iterm $loads {
  attach $iterm $scan_enable
}
puts "scan_en: $buffers buffers in $level levels, [llength $loads] on the port"

# the placer's buffer removal would undo the tree
foreach buffer $::scan_buffers {
  $buffer setDoNotTouch 1
}

global_connect
