# dmvr slew repair by Vt swap

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

flow_load $out/5_3_eco_hold.odb
set ::clock_tree_built 1
flow_read_sdc
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_hold.spef
}
flow_note_slack "extracted"

# Swap the driver of every pin over its slew limit, at any corner, to the
# next faster Vt flavour, and repeat while that finds drivers to swap. The
# flavours share their layout, so the routed wires stay as they are.
proc vt_swap_drivers {} {
  set drivers [dict create]
  foreach corner $::corners {
    tee -variable text [list report_check_types -max_slew -violators -max_count 100000 -corner $corner]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text] {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster] == 0 &&
        [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] == 0} {
      continue
    }
    replace_cell $name $faster
    flow_note "$name: $master to $faster"
    incr swapped
  }
  return $swapped
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set swapped [vt_swap_drivers]
  flow_note_slack "pass $pass, $swapped cells swapped"
  if {$swapped == 0} break
}

# Fail on negative hold. Slew misses that no swap can mend are left to
# sign-off, whose timing of this database differs from the flow's (run r14).
set misses 0
foreach corner $corners {
  tee -variable text [list report_check_types -max_slew -violators -max_count 100000 -corner $corner]
  incr misses [regexp -all {\(VIOLATED\)} $text]
}
flow_note "$misses slew misses left in the flow's timing"
set hold [sta::worst_slack_cmd min]
flow_report $reports/5_4_vt_swap_timing.txt \
  {report_check_types -max_slew -max_capacitance -violators} \
  {report_checks -path_delay min -group_path_count 5 -format end}
if {$hold < 0} {
  write_db $out/5_4_vt_swap-failed.odb
  error [format "worst hold %.1f ps after the swaps" [expr {$hold * 1e12}]]
}
flow_save $out/5_4_vt_swap.odb
