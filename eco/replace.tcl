# Each banned cell is replaced by the smallest of its candidates that keeps the reserve of setup slack
# at the slow corner on the paths through it, or else by the candidate with the best slack. AOI21x1 and
# OAI21x1 are the strongest cells of their families, so where the xp5 drive alone is too weak its
# output gets a buffer of the same Vt.
set candidates {
  XOR2  {xp5 x2}
  XNOR2 {xp5 x2}
  AOI21 {xp5 xp5+BUFx2 xp5+BUFx3 xp5+BUFx4}
  OAI21 {xp5 xp5+BUFx2 xp5+BUFx3 xp5+BUFx4}
  ICG   {x2}
}
set reserve $::env(ECO_REPLACE_RESERVE)

set handle [open $kit_dir/banned_cells.txt]
set banned {}
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] != "" } {
    lappend banned [string trim $line]
  }
}
close $handle
if { [llength $banned] == 0 } {
  error "no banned cell listed in $kit_dir/banned_cells.txt"
}

# instances to replace
set targets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $banned } {
    lappend targets [$inst getName]
  }
}
set targets [lsort $targets]
puts "eco: [llength $targets] banned instances"

set report [open $eco_dir/reports/replacements.rpt w]
puts $report [format "%-48s %-22s %8s  %-44s %8s" instance cell slack replacement slack]
set tally [dict create]
foreach name $targets {
  set instance [get_cells $name]
  set master [get_property $instance ref_name]
  if { ![regexp {^(XOR2|XNOR2|AOI21|OAI21|ICG)x1_ASAP7_75t_(\w+)$} $master -> family vt] } {
    error "banned cell $master of $name has no replacement"
  }
  set before [slack_through $instance]
  set best ""
  set best_slack ""
  set buffer ""
  foreach candidate [dict get $candidates $family] {
    lassign [split $candidate +] size buffer_cell
    replace_cell $instance ${family}${size}_ASAP7_75t_$vt
    if { $buffer_cell != "" } {
      if { $buffer == "" } {
        set buffer [insert_buffer -net [get_full_name [output_net $instance]] -buffer_cell ${buffer_cell}_ASAP7_75t_$vt \
          -location [right_of $instance] -buffer_name eco_drive -net_name eco_drive]
      } else {
        replace_cell $buffer ${buffer_cell}_ASAP7_75t_$vt
      }
    }
    set slack [slack_through [expr {$buffer_cell == "" ? $instance : $buffer}]]
    if { $best == "" || $slack > $best_slack } {
      set best $candidate
      set best_slack $slack
    }
    if { $slack >= $reserve } {
      break
    }
  }

  # go back to the best candidate where a later one was tried in vain
  lassign [split $best +] size buffer_cell
  replace_cell $instance ${family}${size}_ASAP7_75t_$vt
  if { $buffer_cell == "" && $buffer != "" } {
    remove_buffers $buffer
  } elseif { $buffer_cell != "" } {
    replace_cell $buffer ${buffer_cell}_ASAP7_75t_$vt
  }
  set chosen ${family}${size}_ASAP7_75t_$vt
  if { $buffer_cell != "" } {
    append chosen " + ${buffer_cell}_ASAP7_75t_$vt"
  }
  dict incr tally "$master -> $chosen"
  puts $report [format "%-48s %-22s %8.1f  %-44s %8.1f" $name $master $before $chosen $best_slack]
}
puts $report ""
dict for {change count} $tally {
  puts $report [format "%5d  %s" $count $change]
  puts "eco: $count x $change"
}
close $report
