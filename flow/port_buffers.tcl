# The buffers that buffer_ports put on the input ports are held through timing repair. Removed, they leave
# the driver outside the block on the wire to the first gates, which lie tens of microns inland, where the
# kit update's raised wire capacitance then lands on the port's own delay (seen on fl_rob_id). The hold is
# taken off again once the tree's repair is done, so that the ECO and the leakage recovery may size them.
proc hold_port_buffers { hold } {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] == "CLOCK" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] != 1 } {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    $inst setDoNotTouch $hold
    incr count
  }
  puts "port buffers [expr {$hold ? {held} : {released}}]: $count"
}
