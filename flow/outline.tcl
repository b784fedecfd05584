# core outline from the netlist that enters floorplanning
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
    break
  }
}
if { $site == "" } {
  utl::error FLW 901 "site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# height to whole rows, width to whole sites
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set aspect $::env(CORE_ASPECT_WIDTH)
set rows [expr {round(sqrt($core_target / $aspect) / $row_height)}]
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]

# the outline was fixed at RTL freeze, so later netlists keep it
if { [info exists ::env(FROZEN_CORE_ROWS)] && [info exists ::env(FROZEN_CORE_SITES)] } {
  set rows $::env(FROZEN_CORE_ROWS)
  set sites $::env(FROZEN_CORE_SITES)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN_UM)
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

set reached [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows $sites $reached]

source $::env(FLOW_DIR)/dont_use.tcl
