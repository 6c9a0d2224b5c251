# dmvr flow settings

# Design and revision
set design dmvr
set revision [expr {[info exists ::env(REV)] ? $::env(REV) : "a"}]
set thread_count 8

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavours {L R}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SLVT cells for the clock tree
set clock_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend cell_lefs $clock_lef

set macro_masters {fakeram7_64x256 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Liberty by corner, slow first
set corners {slow fast}
array set corner_tag {slow SS fast FF typical TT}
foreach corner {slow fast typical} {
  set tag $corner_tag($corner)
  set liberty($corner) {}
  foreach vt $vt_flavours {
    foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                     OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                     SEQ_%sVT_%s_nldm_220123.lib} {
      lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
}

# Synthesis
set clock_period_ps 909
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Keep DFFHQx4 out: it has no scan twin, and every other flop maps to DFFHQNx*.
# SLVT is barred here and freed for the clock buffers alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Scan chains by clock, with the port indices that the constraints give each clock
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} hclk {15}}
set scan_exclude_modules {dmvr_reset_sync}
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Routing layers
set signal_layers {M1 M7}
set clock_layers {M4 M7}
set route_layers {M2 M7}
set supply_layers {M1 M9}

# Outline: sized from the synthesized cell area
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set die_margin 1.080
set channel_width 10.180
set target_utilization 0.44
set aspect 1.4

# Growth of the cell area from the synthesized netlist to the routed
# database, taps left out, as revision A's first routed database measured
# it: 12,026 um2 over 9,774 um2
set routed_growth 1.23

# Revision B cuts this share of revision A's height off the north edge and
# keeps every west, east and south pin, so those pins stay below it.
set north_strip_fraction 0.05
set pin_band_margin 1.080

# Macros
set macro_halo 1.080
set rvbuf_x_fraction 0.64

# Strips of this height along the band's north and south edges, held to
# this cell density in percent
set band_edge_strip 5.4
set band_edge_density 50

# Power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.55

# Clock tree, with clock wires estimated on M5
set clock_wire_layer M5
set clock_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 10
set clock_cluster_diameter 40
set clock_macro_buffer BUFx12f_ASAP7_75t_SL

# Leaf stage: registers per clock gate or matched buffer, the half
# perimeter in um of their box, the gate's size, and the buffer whose delay
# stands in for a gate on ungated registers
set clock_leaf_size 16
set clock_leaf_span 20
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_match_buffer BUFx4_ASAP7_75t_SL

# Delay buffers of the tree builder, in ps at SS: the earliest register
# arrival that removing one may leave, and the delay one is taken to add
set clock_trim_floor 270
set delay_buffer_guess 20

# Macro clock taps, in ps: the lead on the mean register, the first guess
# of the own buffer's delay with its wire at SS, the tolerance, and the
# weight of distance in choosing a tap
set macro_clock_lead 15
set macro_buffer_delay 90
set macro_clock_tolerance 10
set tap_cost_per_um 0.3

# Hold repair, in ps, with the delay cells that the dont-use list bars elsewhere
set hold_margin 10
set hold_cells {HB*_ASAP7_75t_*}

# Routing
# Fill in every Vt, because the filler must match the implant of the cells
# beside it (DPL-0050 with RVT fill alone)
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
