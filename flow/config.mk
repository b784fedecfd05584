export DESIGN_NAME     = isq
export DESIGN_NICKNAME = isq
export PLATFORM        = asap7

export FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
# inputs that are bounded by set_max_delay and need no input delay
export ASYNC_INPUT_PORTS = rst_n ring_rst_n
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/build/synth/synth.sdc

# libraries, slow corner; LVT first for flops, clock buffers and taps, SLVT only where repair needs it
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# repair at both corners, setup at the slow one and hold at the fast one; the SRAMs' one view serves
# every corner, and the typical list is for the clock report only
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

export PAYLOAD_MACRO    = fakeregfile_32x46
export CHECKPOINT_MACRO = fakeram7_64x21
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(PAYLOAD_MACRO).lef \
                          $(PLATFORM_DIR)/lef/$(CHECKPOINT_MACRO).lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/$(PAYLOAD_MACRO).lib \
                          $(PLATFORM_DIR)/lib/NLDM/$(CHECKPOINT_MACRO).lib

# floorplan
export CORE_UTILIZATION_TARGET = 48
export CORE_ASPECT_WIDTH       = 1.6
export CORE_MARGIN_UM          = 2.16
# outline fixed at RTL freeze (commit f098e0b): 48% of the frozen netlist's cell and macro area at
# 1.6:1 gives a core of 172.800 x 108.000 um and a die of 177.120 x 112.320 um
export FROZEN_CORE_ROWS  = 400
export FROZEN_CORE_SITES = 3200
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl

export PIN_LAYER_NORTH_SOUTH = M5
export PIN_LAYER_EAST_WEST   = M4
export IO_PLACER_H           = $(PIN_LAYER_EAST_WEST)
export IO_PLACER_V           = $(PIN_LAYER_NORTH_SOUTH)

# macros: SRAM row above the issue band, checkpoint SRAM at the east end of the rename strip
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export ISSUE_BAND_UM        = 8.64
export RENAME_STRIP_UM      = 18.0
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 1.08

# taps and power grid
export TAPCELL_TCL     = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE_UM = 25
export PDN_TCL         = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY                    = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# scan chains
export SCAN_CHAINS        = 8
export SCAN_CORE_CLOCK    = clk
export SCAN_RING_CLOCK    = ring_clk
export SCAN_BUFFER        = BUFx4_ASAP7_75t_L
export SCAN_BUFFER_FANOUT = 24

# clock tree
export PRE_CTS_TCL       = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL      = $(FLOW_DIR)/post_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R

# timing repair after the tree, in POST_CTS_TCL, once the port budgets follow the tree; the flow
# unsets SDC_FILE before the hook runs
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC_FILE      = $(SDC_FILE)

# setup is repaired to 70 ps of slack at the slow corner. The late kit update spends part of it on added
# wire capacitance and replaced cells (up to 11 ps where an OAI21x1 on a flush path becomes an OAI21xp5
# with a buffer), and the ECO and the leakage recovery keep 60 ps
export SETUP_SLACK_MARGIN = 70

# hold is repaired 10 ps past the 8 ps of uncertainty, for the change from estimated to extracted wires
export HOLD_SLACK_MARGIN = 10

# the SRAM views are abstracts without layout, which the GDS and sign-off take as black boxes
export GDS_ALLOW_EMPTY = fake.*
