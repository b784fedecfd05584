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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
