# dmvr hold ECO round

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
source $::env(FLOW_DIR)/dmvr/extraction.tcl
set out $::env(STAGE_DIR)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set reports $out/reports
file mkdir $reports

# Use 14 threads, as the timing round does, which leaves the machine to
# this stage's detailed routing
set thread_count 14

# Time the timing round's database on the parasitics that it extracted
flow_load $out/$from.odb
set ::clock_tree_built 1
flow_read_sdc
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $out/$from.spef
}
flow_note_slack "extracted"
set block [ord::get_db_block]
set timing_report $reports/${to}_timing.txt
flow_report $timing_report {report_checks -path_delay min -group_path_count 10 -format end}

# Record every standard cell and the pins of every signal net
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set cells_before [$inst getName] [$inst getOrigin]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Repair hold alone, with the new nets estimated from placement and the
# same override of design_is_routed as the timing round, whose script gives
# the reason
est::set_parasitics_src placement
rename design_is_routed hold_design_is_routed
proc design_is_routed {args} {
  return 0
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
rename design_is_routed {}
rename hold_design_is_routed design_is_routed
flow_note_slack "hold repaired"

# Legalize the new cells around every other cell held in place
set added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  }
}
flow_note "[llength $added] hold cells added"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed, and every net on a new or moved cell
set reroute [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [$inst getOrigin]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
flow_note "[dict size $reroute] nets to reroute"

# Route in sessions of their own, and rip up the net of each pin on which
# an attempt stops without an access point (DRT-1231), as the timing round
# does. With nothing to reroute, fill the rows again and save.
if {[dict size $reroute] == 0} {
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  flow_save $out/$to.odb
} else {
  set unrouted $out/${to}_unrouted.odb
  write_db $unrouted
  set ripup_file $out/${to}_ripup.txt
  set ripped {}
  for {set attempt 1} {1} {incr attempt} {
    set fh [open $ripup_file w]
    puts $fh [join $ripped \n]
    close $fh
    set route_log $reports/${to}_route_$attempt.log
    file delete $route_log
    set ::env(ECO_UNROUTED) $unrouted
    set ::env(ECO_RIPUP) $ripup_file
    set ::env(ECO_ROUTE_LOG) $route_log
    flow_note "routing attempt $attempt"
    if {![catch {
      exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/dmvr/eco_route.tcl >@ stdout 2>@ stderr
    } message]} {
      break
    }
    set route_text ""
    if {[file readable $route_log]} {
      set fh [open $route_log]
      set route_text [read $fh]
      close $fh
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_text]
    if {$attempt == 5 || [llength $pins] == 0} {
      error "ECO routing failed: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO routing failed on pin $pin, which is on no net"
      }
      set name [[$iterm getNet] getName]
      if {$name ni $ripped} {
        lappend ripped $name
      }
      flow_note "no access point on $pin, its net ripped up"
    }
  }
  file delete $unrouted
}

# Extract the result in a session of its own, for the Vt swap stage
set script $out/${to}_extract.tcl
set fh [open $script w]
puts $fh [list read_db $out/$to.odb]
puts $fh [kit_cut_commands]
puts $fh [list define_process_corner -ext_model_index 0 rcx]
puts $fh [list extract_parasitics -ext_model_file $::platform/rcx_patterns.rules]
puts $fh [list write_spef $out/$to.spef]
close $fh
exec openroad -no_init -no_splash -threads $thread_count -exit $script >@ stdout 2>@ stderr
file delete $script

# Time the result
foreach corner $corners {
  read_spef -corner $corner $out/$to.spef
}
flow_note_slack "rerouted"
tee -append -file $timing_report {report_checks -path_delay min -group_path_count 10 -format end}
