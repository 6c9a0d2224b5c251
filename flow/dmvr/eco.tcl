# dmvr timing ECO

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
source $::env(FLOW_DIR)/dmvr/extraction.tcl
set out $::env(STAGE_DIR)

# Use 14 threads here. The stage's detailed routing needs about 30 GB, so
# nothing else runs beside it on a 15-core machine with 47 GB.
set thread_count 14

# Each round starts from the database that the last one saved
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# Repair setup to 40 ps, above the 33 ps by which the nets that repair
# makes came out slower once routed (run r14). On r14's routed database
# and the kit's extraction that takes in 219 endpoints, against 1,157 at
# 60 ps and the 595 that r14's repair took on the doubled via resistance.
set eco_setup_margin 40
set reports $out/reports
file mkdir $reports

# Extract a database into a SPEF beside it, in a session of its own as
# sign-off does, and read the result into every corner. Extraction rewrites
# the wires that it reads and drops the router's patches, so it never runs
# on the database that is repaired, routed and saved here. The kit's rules
# hold one process corner, and the vias get the kit's resistance.
proc eco_extract {db} {
  set spef [file rootname $db].spef
  set script [file rootname $db]_extract.tcl
  set fh [open $script w]
  puts $fh [list read_db $db]
  puts $fh [kit_cut_commands]
  puts $fh [list define_process_corner -ext_model_index 0 rcx]
  puts $fh [list extract_parasitics -ext_model_file $::platform/rcx_patterns.rules]
  puts $fh [list write_spef $spef]
  close $fh
  exec openroad -no_init -no_splash -threads $::thread_count -exit $script >@ stdout 2>@ stderr
  file delete $script
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  flow_note "extracted [file tail $db] into [file tail $spef]"
}

# Append the slack and limit violations of every corner to the report
proc eco_report {file heading} {
  set lines {}
  set slew_total 0
  foreach corner $::corners {
    tee -variable text [list report_check_types -max_slew -violators -max_count 100000 -corner $corner]
    set slews [regexp -all {\(VIOLATED\)} $text]
    incr slew_total $slews
    lappend lines [format "%-5s setup worst %7.1f ps, total %9.1f ps, hold worst %6.1f ps, total %7.1f ps, %d slew violations" \
      $corner [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}] $slews]
  }
  if {$slew_total == 0 && [sta::max_slew_violation_count] > 0} {
    error "no slew violator read from report_check_types"
  }
  set fh [open $file a]
  puts $fh "$heading\n\n[join $lines \n]\n"
  close $fh
  foreach command {
    {report_checks -path_delay max -group_path_count 5 -format end}
    {report_checks -path_delay min -group_path_count 5 -format end}
    {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -append -file $file $command
  }
}

flow_load $out/$from.odb
set ::clock_tree_built 1
flow_read_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Time the routed database
set timing_report $reports/${to}_timing.txt
close [open $timing_report w]
eco_extract $out/$from.odb
flow_note_slack "routed"
eco_report $timing_report "Before the ECO, on the extraction of $from.odb"

# Record every standard cell and the pins of every signal net
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
flow_note "[dict size $cells_before] cells and [dict size $nets_before] nets recorded"

# Repair on the extracted parasitics, with every net that repair makes or
# changes estimated from placement. In run r14's first round those nets
# came out up to 33 ps slower and 60 ps of slew worse once routed than
# estimated, so both repairs keep margins.
est::set_parasitics_src placement
repair_design -slew_margin 20 -cap_margin 10
flow_note_slack "design repaired"

# Keep repair_timing on that source. On a routed database it takes its
# parasitics and buffer trees from the global router, which has no routes
# for detailed wires here: a fresh global route skips every routed net, and
# the stored guides miss the pins that the router places on the access
# points (RSZ-0074, GRT-0703, or a crash in addDirtyNet with no routes).
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -setup -setup_margin $eco_setup_margin -verbose
flow_note_slack "setup repaired"

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
flow_note_slack "hold repaired"
rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# Sort the cells into new, resized, swapped in Vt and removed. A swap
# between Vt flavours keeps the cell's outline and pin shapes.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}
set added {}
set resized {}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[eco_footprint [lindex [dict get $cells_before $name] 0]] ne [eco_footprint $master]} {
    lappend resized $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    incr swapped
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
flow_note "[llength $added] cells added, [llength $resized] resized, $swapped swapped in Vt, $removed removed"

# Legalize the new and resized cells around every other cell held in place
set held {}
set moving [dict create]
foreach inst [concat $added $resized] {
  dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed, and every net on a new, resized or
# moved cell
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
  if {[dict exists $moving $name] || [lindex [dict get $cells_before $name] 1] ne [$inst getOrigin]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}

# Rip up the nets of every marker that detailed routing left
set marker_report $reports/${from}_drc.rpt
if {![file exists $marker_report]} {
  error "no marker report from detailed routing: $marker_report"
}
set fh [open $marker_report]
set marker_nets 0
foreach source [regexp -all -inline {net:(\S+)} [read $fh]] {
  if {[string match net:* $source]} continue
  set net [$block findNet $source]
  if {$net eq "NULL"} {
    error "marker net $source not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $reroute $source]} {
    dict set reroute $source $net
    incr marker_nets
  }
}
close $fh
flow_note "$marker_nets more nets on the markers of detailed routing"

proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
eco_destroy_wires [dict values $reroute]
flow_note "[dict size $reroute] nets to reroute"

# Save the repaired database without the wires of the nets to reroute,
# and route it in a session of its own. Detailed routing can stop on a pin
# with no access point (DRT-1231) on a net that kept its wires. That net is
# then ripped up too and the routing runs again, from the saved database:
# a stopped route leaves partial wires behind (run r15: after two stops in
# one session, 9,672 markers on 3,034 nets that no later pass removed).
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
  # Take every pin that the stop names, since one attempt can name several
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
set db $out/$to.odb

# Time the routed result
eco_extract $db
flow_note_slack "rerouted"
eco_report $timing_report "After the ECO, on the extraction of [file tail $db]"
