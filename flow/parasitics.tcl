source $::env(PLATFORM_DIR)/setRC.tcl

# the platform takes 51 ohm/um for clock wires, but the tree is routed on M4 and above, so M5 stands for it
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh, which the platform leaves without resistance and the IR analysis
# then refuses; the values are those of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
