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

# Tie cells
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

# Rows
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macro halo and well taps
set macro_halo 1.080
set tap_cell TAPCELL_ASAP7_75t_R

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

# Settings of each stage, in flow order. A stage's stamp lists only the
# files whose values it reads. The wire parasitics, in parasitics.tcl
# beside this file, are set when the constraints are read.
foreach stage {synthesis floorplan placement clock_tree} {
  source [file join [file dirname [info script]] settings $stage.tcl]
}
