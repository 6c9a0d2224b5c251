# dmvr hand-off views

source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set views $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $views
set_thread_count $thread_count
foreach id {1111 1212 1140} {
  suppress_message STA $id
}

read_db $out/6_final.odb

# Abstract of the routed block, with its supply pins on M9
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "\[flow] wrote $views/$design.lef"
  exit
}

# Timing model of one corner, alone in its session, because with several
# corners loaded the fast model takes the slow clock-to-output
foreach lib [concat $liberty($view) $macro_libs] {
  read_liberty $lib
}

# Read the constraints without their port drivers, which the model would
# otherwise count into every arc of the clock port
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $out/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the block's own insertion delay, and none from outside it
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
puts "\[flow] wrote $views/${design}_$view.lib"
