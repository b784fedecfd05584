set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set column_width [expr {($core_ux - $core_lx) / 4.0}]

# x on the site grid; y on whole rows that also put the M4 pins on their tracks
set site_width 0.054
set macro_pitch_y 2.16

# payload SRAMs by queue and slot, checkpoint SRAM alone
set payload [dict create]
set checkpoint {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == $::env(PAYLOAD_MACRO) } {
    if { ![regexp {u_queue([0-9]+)\D.*u_payload([0-9]+)} $name -> queue slot] } {
      utl::error FLW 920 "payload SRAM $name is outside the u_queue<q>/u_payload<k> hierarchy"
    }
    dict set payload $queue $slot $inst
  } elseif { $master == $::env(CHECKPOINT_MACRO) } {
    lappend checkpoint $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 921 "macro $name of $master has no place in the floorplan"
  }
}
if { [dict size $payload] != 4 } {
  utl::error FLW 922 "expected payload SRAMs in 4 queues, found [dict size $payload]"
}
dict for {queue slots} $payload {
  if { [dict size $slots] != 4 } {
    utl::error FLW 923 "queue $queue has [dict size $slots] payload SRAMs, expected 4"
  }
}
if { [llength $checkpoint] != 1 } {
  utl::error FLW 924 "expected one checkpoint SRAM, found [llength $checkpoint]"
}

proc place_fixed { inst x y } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# each column: four SRAMs side by side, each with its pin channel on its west side
set payload_master [[dict get $payload 0 0] getMaster]
set payload_width [expr {double([$payload_master getWidth]) / $dbu}]
set payload_height [expr {double([$payload_master getHeight]) / $dbu}]
set channel [expr {($column_width - 4 * $payload_width) / 4.0}]
set row_y [expr {ceil(($core_ly + $::env(ISSUE_BAND_UM)) / $macro_pitch_y) * $macro_pitch_y}]
dict for {queue slots} $payload {
  dict for {slot inst} $slots {
    set x [expr {$core_lx + $queue * $column_width + ($slot + 1) * $channel + $slot * $payload_width}]
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    place_fixed $inst $x $row_y
  }
}

# checkpoint SRAM flush with the north-east corner of the core
set checkpoint [lindex $checkpoint 0]
set checkpoint_width [expr {double([[$checkpoint getMaster] getWidth]) / $dbu}]
set checkpoint_height [expr {double([[$checkpoint getMaster] getHeight]) / $dbu}]
set x [expr {$core_lx + floor(($core_ux - $checkpoint_width - $core_lx) / $site_width) * $site_width}]
set y [expr {floor(($core_uy - $checkpoint_height) / $macro_pitch_y) * $macro_pitch_y}]
place_fixed $checkpoint $x $y

# channels beside the SRAMs are for routing only
proc micron_box { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set row_macros {}
dict for {queue slots} $payload {
  dict for {slot inst} $slots {
    lappend row_macros [concat [micron_box $inst] [list $inst]]
  }
}
set west_edge $core_lx
foreach entry [lsort -real -index 0 $row_macros] {
  lassign $entry lx ly ux uy
  create_blockage -region [list $west_edge $ly $lx $uy]
  set west_edge $ux
}
if { $west_edge < $core_ux } {
  create_blockage -region [list $west_edge $row_y $core_ux [expr {$row_y + $payload_height}]]
}

lassign [micron_box $checkpoint] lx ly ux uy
create_blockage -region [list [expr {$lx - $channel}] $ly $lx $core_uy]
if { $uy < $core_uy } {
  create_blockage -region [list $lx $uy $core_ux $core_uy]
}

puts [format "macros: SRAM row at y %.3f um, channels %.3f um, checkpoint at %.3f %.3f um" \
  $row_y $channel $lx $ly]
