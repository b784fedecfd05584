# SRAM clock pins leave their clock net while the tree is built, so that the
# tree builder does not put the SRAMs on a macro tree of their own; they are
# hung on the register tree once it stands
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [get_property [sta::db_to_sta_pin $iterm] is_clock] } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the clock nets: [llength $::sram_clock_pins]"
