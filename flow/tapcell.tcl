# rows stop a whole channel short of each macro, so that no row piece is left
# in the SRAM channels and the rows beside the checkpoint SRAM end outside its
# channel; pieces under 14 um would get no tap and are dropped as well
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set payload_width 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PAYLOAD_MACRO) } {
    set payload_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    break
  }
}
set column_width [expr {double([$core dx]) / $dbu / 4.0}]
set channel [expr {($column_width - 4 * $payload_width) / 4.0}]

tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {max($channel, $::env(MACRO_ROWS_HALO_X))}] \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
