# dmvr power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, band straps and the die-wide M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0

# Feed M6 from M8 through M7 straps, not through M5 to M8 stacks. A stack
# lands on 1.6 um tall M6 and M7 pads, which break the deck's M6 width and
# V7 enclosure rules, and pdngen leaves out every stack whose M6 pad would
# overlap the other net's M6 strap. The pitch puts a pair between the two
# M5 straps of each gap between the macro pairs.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 14.4 -offset 10.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sparse M5 over each macro's M4 supply pins, tied up to M8. Eight rows of
# cuts keep the stacks' M6 pads under the deck's 0.64 um. The 128x64 macros
# are only 16.7 um wide and take M5 at half the pitch.
foreach {master pitch} {fakeram7_64x256 10.8 fakeram7_128x64 5.4} {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid $master -layer M5 -width 0.216 -spacing 0.24 -pitch $pitch -offset 2.0
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
}

pdngen
flow_note "power grid built"
