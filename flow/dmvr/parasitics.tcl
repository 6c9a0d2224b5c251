# dmvr wire parasitics for estimates

# Signal layers
# Resistance is the kit's correlation figure, which already lies above the
# extraction rules' sheet value on every layer (M2 46.2 against 29.7 ohm/um).
# Capacitance is fitted by least squares from run r11's SPEF (ground plus
# coupling per net) against the routed length of each layer over 82,327
# nets, so that it includes coupling to the neighbours.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.202
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.159
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.223
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.180
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.223
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.203

# Placement estimates, the kit's averages
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# Clock wires on M5, where the tree is routed
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# Vias
# The global route models about half the cuts that the detailed route
# places (run r11: 480,698 against 955,160 on V1 to V3, 27,852 against
# 69,782 on V4 and V5, 2,632 against 6,152 on V6), so the sign-off
# resistance of a cut (17.2, 11.8 and 8.2 ohm) is scaled by that ratio.
set_layer_rc -via V1 -resistance 3.44E-02
set_layer_rc -via V2 -resistance 3.44E-02
set_layer_rc -via V3 -resistance 3.44E-02
set_layer_rc -via V4 -resistance 2.95E-02
set_layer_rc -via V5 -resistance 2.95E-02
set_layer_rc -via V6 -resistance 1.92E-02
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Give M8 and M9 the extraction rules' resistance, which the platform
# leaves out and without which the grid analysis stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
