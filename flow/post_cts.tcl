source $::env(FLOW_DIR)/sram_clock_attach.tcl

# every clock port drives a tree, never register pins of its own
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      utl::error FLW 950 "[get_name $clock] drives $sinks register or SRAM pins from its port without a tree"
    }
  }
}

# port budgets count from the mean arrival of the tree that now stands
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock gates whose enables come from the flush and load ports close the latest paths of the block:
# their clock arrives at the top of a gated subtree, well before the registers, and the enable has come
# through the flush compare or the wakeup. The SLVT gate takes about 23 ps less setup than the RVT one.
# Their enable paths also hold up to three cells that the late kit update bans, whose replacements
# cost up to 23 ps there, so 25 ps more clock uncertainty at these gates keeps that much more setup
# on them through the flow and the ECO. Sign-off and the leakage recovery time them with the SDC's
# own uncertainty.
set fast_gates 0
set late_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_R"] {
  set late 0
  foreach start [get_fanin -to [get_pins [get_full_name $gate]/ENA] -flat -startpoints_only] {
    if { [regexp {^(fl|ld)_} [get_full_name $start]] } {
      set late 1
      break
    }
  }
  if { $late } {
    set inst [[ord::get_db_block] findInst [get_full_name $gate]]
    set master [regsub {_R$} [[$inst getMaster] getName] {_SL}]
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend late_gates $gate
    incr fast_gates
  }
}
puts "clock gates with enables from fl_ or ld_, now SLVT: $fast_gates"
if { $fast_gates > 0 } {
  set_clock_uncertainty -setup 60 [get_pins -of_objects $late_gates -filter "name == CLK"]
}

source $::env(FLOW_DIR)/port_buffers.tcl
hold_port_buffers 1
repair_timing_helper
detailed_placement
hold_port_buffers 0
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
