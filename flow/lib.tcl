# Flow procedures

set flow_start [clock milliseconds]

proc flow_note {text} {
  set seconds [expr {([clock milliseconds] - $::flow_start) / 1000.0}]
  puts [format {[flow %6.1f s] %s} $seconds $text]
}

# Read the Liberty of every corner
proc flow_read_liberty {} {
  global corners liberty macro_libs thread_count
  set_thread_count $thread_count
  foreach id {1111 1212 1140} {
    suppress_message STA $id
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $liberty($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the technology, cells and macros, then the Liberty
proc flow_read_kit {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  flow_read_liberty
}

proc flow_load {db} {
  read_db $db
  flow_read_liberty
  flow_note "loaded [file tail $db]"
}

# Write through a temporary name so that a failed stage leaves no database
proc flow_save {db} {
  write_db $db.tmp
  file rename -force $db.tmp $db
  flow_note "wrote [file tail $db]"
}

# Read the constraints and return the messages that reading them gave
proc flow_read_sdc {} {
  global clock_layers route_layers
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  tee -variable messages [list read_sdc $::env(SDC)]

  # Free the scan enable that the functional constraints hold at 0, so that
  # repair buffers its net and shift paths are timed and repaired too.
  unset_case_analysis [get_ports scan_en]
  source $::env(FLOW_DIR)/$::design/parasitics.tcl
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
  flow_note "read [file tail $::env(SDC)]"
  return $messages
}

# Read a file of name and value lines into a dictionary
proc flow_read_figures {file} {
  set figures {}
  set fh [open $file]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name value]} {
      close $fh
      error "unreadable line in $file: $line"
    }
    dict set figures $name $value
  }
  close $fh
  return $figures
}

# Note the slack, cell count and cell area after a step
proc flow_note_slack {step} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  flow_note [format "%s: setup worst %.1f ps, total %.1f ps, hold worst %.1f ps, %d cells, %.1f um2" $step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $cells [flow_area cells]]
}

# Run report commands into one file, and into the log
proc flow_report {file args} {
  close [open $file w]
  foreach command $args {
    tee -append -file $file $command
  }
}

# Every object that the SDC names must exist
proc flow_check_sdc {messages} {
  set unmatched [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
  foreach line $unmatched {
    puts "  sdc: $line"
  }
  flow_note "check sdc: [llength $unmatched] warnings"
  return [llength $unmatched]
}

# Every endpoint must be timed
proc flow_check_endpoints {} {
  tee -variable report {check_setup -verbose -unconstrained_endpoints}
  set endpoints [regexp -all -inline -line {^\s+\S+$} $report]
  foreach line [lrange $endpoints 0 19] {
    puts "  unconstrained: [string trim $line]"
  }
  flow_note "check endpoints: [llength $endpoints] unconstrained"
  return [llength $endpoints]
}

# Macros inside the core, on the manufacturing grid, apart, and fixed
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} {
    set grid 1
  }
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "  macro: $fault"
  }
  flow_note "check macros: [llength $macros] macros, [llength $faults] faults"
  return [llength $faults]
}

# Every supply pin on its net, and each net one connected grid
proc flow_check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        if {$faults < 20} {
          puts "  supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "  supply: $net grid: $message"
      incr faults
    }
  }
  flow_note "check supplies: $faults faults"
  return $faults
}

# Instances of a master, found by name pattern
proc flow_insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Area in um2 of the standard cells, or of the macros
proc flow_area {kind} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] != ($kind eq "macros")} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc flow_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place pins evenly from one point of a die edge to another, in list order,
# on the tracks of the given layers in turn. Within the spans listed in
# upper_only the last layer alone is used, because macros block the others.
proc flow_place_edge_pins {side pins start end layers {upper_only {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $pins]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach span $upper_only {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
        set layer [lindex $layers end]
      }
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$side in {west east}} {
      lassign [$grid getGridPatternY 0] offset lines pitch
    } else {
      lassign [$grid getGridPatternX 0] offset lines pitch
    }
    set offset [expr {$offset / double($dbu)}]
    set pitch [expr {$pitch / double($dbu)}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set depth [expr {8 * $width}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
    }
    if {$side in {west east}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# Bits of a bus from low to high index
proc flow_bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
