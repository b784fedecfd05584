source [file join [file dirname [info script]] procedures.tcl]

set eco_dir $::env(RESULTS_DIR)
set kit_dir $::env(ECO_KIT_DIR)
file mkdir $eco_dir/reports
set_thread_count $::env(ECO_THREADS)
set started [clock seconds]

# libraries of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# frozen design
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

# the kit update's wire capacitance, for estimates and for extraction
source $::env(LAYER_PARASITICS_FILE)
source $kit_dir/layer_rc.tcl
# the kit's file sets the clock wires' values afresh, so the choice of the flow's parasitics is repeated
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/start.spef
read_spef $eco_dir/start.spef
report_stage start
set start [snapshot]

remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] replace.tcl]

# repair at the raised capacitance
set_dont_use $::env(DONT_USE_CELLS)
source $kit_dir/dont_use.tcl
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_remap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_remap {*}$::env(ECO_HOLD_OPTIONS)

# The frozen placement holds every cell but the replaced and the added ones where it stood, so a cell
# that the repair widened, and moved aside to fit, takes its own master and place back
set narrowed 0
foreach name [changed_instances $start] {
  if { ![dict exists $start $name] } {
    continue
  }
  lassign [dict get $start $name] master location orient
  if { $master in $banned } {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  set was [[ord::get_db] findMaster $master]
  if { [[$inst getMaster] getWidth] > [$was getWidth] } {
    $inst swapMaster $was
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr narrowed
  }
}
puts "eco: $narrowed cells that the repair widened keep their own master"
report_stage repaired

# only new and changed cells are legalized; the rest stay where they are
set block [ord::get_db_block]
set changed [changed_instances $start]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getName] ni $changed && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $eco_dir/reports/placement.rpt

# wires of every net whose pins changed or moved are routed anew
set touched [dict create]
foreach name [changed_instances $start] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name state} $start {
  if { [$block findInst $name] == "NULL" } {
    foreach net [lindex $state 4] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [llength [changed_instances $start]] instances changed, $rerouted nets to route anew"
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route

detailed_route -output_drc $eco_dir/reports/route_drc.rpt
if { [file size $eco_dir/reports/route_drc.rpt] > 0 } {
  error "routing left violations, listed in $eco_dir/reports/route_drc.rpt"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $eco_dir/reports/placement.rpt
if { [check_antennas -report_file $eco_dir/reports/antenna.rpt] > 0 } {
  error "antenna violations, listed in $eco_dir/reports/antenna.rpt"
}

# routed result at the raised capacitance
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
report_stage final
puts "eco: [expr {[clock seconds] - $started}] s"

# the fill and tap cells carry no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_db $eco_dir/eco.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $physical $eco_dir/final.v
write_sdc $eco_dir/final.sdc
