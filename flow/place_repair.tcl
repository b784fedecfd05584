# before the timing repair of the placed design
source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
hold_port_buffers 1
