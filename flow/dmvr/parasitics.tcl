# dmvr wire parasitics for estimates

# Signal and clock wires from the kit's correlation
source $::platform/setRC.tcl

# Clock wires on M5, where the tree is routed
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# Give M8 and M9 the extraction rules' resistance, which the platform
# leaves out and without which the grid analysis stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
