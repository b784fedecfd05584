# floorplan database with one payload SRAM moved onto its neighbour and one
# cell taken off its supply, for the flow checks to reject
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

set moved [$block findInst u_queue0.u_payload1.u_macro]
set fixed [$block findInst u_queue0.u_payload0.u_macro]
$moved setPlacementStatus PLACED
$moved setOrigin [expr {[lindex [$fixed getOrigin] 0] + 1000}] [lindex [$fixed getOrigin] 1]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    [$inst findITerm VDD] disconnect
    puts "supply pin VDD of [$inst getName] disconnected"
    break
  }
}
write_db $::env(BAD_ODB)
