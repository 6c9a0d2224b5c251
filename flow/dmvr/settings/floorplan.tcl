# dmvr floorplan settings

# Outline, fixed at RTL freeze as revision A's core of run r11. The plan
# sized it from the synthesized cell area, grown as below, at 44%
# utilization and 1.4:1, and the floorplan now only reports that sizing.
set core_width 255.420
set core_height_a 183.060
set die_margin 1.080
set channel_width 10.180
set target_utilization 0.44
set aspect 1.4

# Growth of the cell area from the synthesized netlist to the routed
# database, taps left out, as revision A's first routed database measured
# it: 12,026 um2 over 9,774 um2
set routed_growth 1.23

# Revision B cuts this strip off the north edge (5% of revision A's height
# in whole row pairs) and keeps every west, east and south pin, so those
# pins stay below it.
set north_strip 9.180
set pin_band_margin 1.080

# Refined-vector macros
set rvbuf_x_fraction 0.64

# Strips of this height along the band's north and south edges, held to
# this cell density in percent
set band_edge_strip 5.4
set band_edge_density 50

# Well taps
set tap_distance 25
