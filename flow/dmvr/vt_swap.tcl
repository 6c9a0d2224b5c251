# dmvr slew and setup repair by Vt swap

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

# Then swap cells of the worst setup path from the R to the L flavour, one
# at a time, until the worst setup slack reaches the margin. Each round
# tries every R cell on the data path of the worst path and keeps the swap
# that raises the worst slack most, provided the worst hold slack stays at
# or above the lower of its present value and the hold margin. Swaps stop
# when no candidate raises the worst slack. Setup misses that the stage
# cannot mend are left to sign-off, which fails on them. Sign-off's worst
# setup slack came within 0.1 ps of the flow's extracted figure in both
# revisions of run r20 and in revision A of run r24, and the margin leaves
# 5 ps for any difference. The L
# flavour is the fastest one that the flow uses (the SL flavour is kept
# out of repair), so the swaps keep the SLVT share as it is.
set setup_swap_margin 5

proc vt_swap_setup_path {} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  set candidates {}
  # The pins run from the endpoint back to the clock source: stop at the
  # launching register's clock pin, or at an input port
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} break
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin is_clock]} break
    if {$direction ne "output"} continue
    set master [get_property $cell ref_name]
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
      lappend candidates [list [get_full_name $cell] $master $faster]
    }
  }
  return $candidates
}

proc vt_swap_setup {margin} {
  set swapped 0
  while {[sta::worst_slack_cmd max] * 1e12 < $margin} {
    set hold [sta::worst_slack_cmd min]
    set floor [expr {min($hold, $::hold_margin * 1e-12)}]
    set best {}
    set best_setup [sta::worst_slack_cmd max]
    foreach candidate [vt_swap_setup_path] {
      lassign $candidate name master faster
      replace_cell $name $faster
      set trial_setup [sta::worst_slack_cmd max]
      set trial_hold [sta::worst_slack_cmd min]
      replace_cell $name $master
      if {$trial_setup > $best_setup && $trial_hold >= $floor} {
        set best $candidate
        set best_setup $trial_setup
      }
    }
    if {$best eq {}} break
    lassign $best name master faster
    replace_cell $name $faster
    flow_note [format "%s: %s to %s for setup, worst %.1f ps" $name $master $faster [expr {$best_setup * 1e12}]]
    incr swapped
  }
  return $swapped
}

set swapped [vt_swap_setup $setup_swap_margin]
flow_note_slack "setup, $swapped cells swapped"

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
  {report_checks -path_delay max -group_path_count 5 -format end} \
  {report_checks -path_delay min -group_path_count 5 -format end}
if {$hold < 0} {
  write_db $out/5_4_vt_swap-failed.odb
  error [format "worst hold %.1f ps after the swaps" [expr {$hold * 1e12}]]
}
flow_save $out/5_4_vt_swap.odb
