# flow settings that route signals into the supply mesh (M8) and put the pins
# of the north and south edges on M4, the wrong direction for those edges
export CORE_UTILIZATION_TARGET = 48
export CORE_ASPECT_WIDTH       = 1.6
export PAYLOAD_MACRO           = fakeregfile_32x46
export CHECKPOINT_MACRO        = fakeram7_64x21
export RENAME_STRIP_UM         = 18.0
export PIN_LAYER_NORTH_SOUTH   = M4
export PIN_LAYER_EAST_WEST     = M4
export SCAN_CHAINS             = 8
export SCAN_CORE_CLOCK         = clk
export SCAN_RING_CLOCK         = ring_clk
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M8
