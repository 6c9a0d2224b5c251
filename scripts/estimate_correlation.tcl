# Global-route estimate against extraction

set side [expr {[info exists ::env(CORRELATION_SIDE)] ? $::env(CORRELATION_SIDE) : "compare"}]
set path_count [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : 300}]
set work_dir [expr {[info exists ::env(CORRELATION_DIR)] ? $::env(CORRELATION_DIR) : "build/correlation"}]
set wire_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc fail {message} {
  puts "correlation: error: $message"
  exit 1
}

proc note {text} {
  puts "correlation: $text"
  flush stdout
}

# Read a table file of keyed lines written by one side
proc read_table {file} {
  if {![file readable $file]} {
    fail "no table $file"
  }
  set fh [open $file]
  set rows [split [string trim [read $fh]] "\n"]
  close $fh
  return $rows
}

proc number {value what} {
  if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
    fail "unreadable $what: '$value'"
  }
  return $value
}

# Per-layer lengths of a net list from the router's wire length report
proc layer_lengths {nets tool file} {
  global wire_layers
  report_wire_length -net $nets -$tool -verbose -file $file
  foreach layer $wire_layers {
    set length($layer) 0.0
  }
  set counted 0
  set fh [open $file]
  gets $fh header
  set columns [lrange $header 5 end]
  while {[gets $fh line] >= 0} {
    if {![regexp {^\S+:} $line]} continue
    set fields [lrange $line 5 end]
    foreach layer $wire_layers value $fields {
      if {$layer eq ""} continue
      set length($layer) [expr {$length($layer) + [number $value "$layer length in $file"]}]
    }
    incr counted
  }
  close $fh
  if {$counted == 0} {
    fail "no nets in $file"
  }
  return [array get length]
}

# Inputs
foreach name {EST_DB EXT_DB EXT_SPEF FLOW_HOME FLOW_DIR SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {EST_DB EXT_DB EXT_SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
if {[info exists ::env(PARASITICS)] && ![file readable $::env(PARASITICS)]} {
  fail "PARASITICS $::env(PARASITICS) cannot be read"
}
file mkdir $work_dir

# Parent: run each side in its own session, then compare
if {$side eq "compare"} {
  set openroad [info nameofexecutable]
  foreach run {extraction estimate} {
    note "timing the $run (log $work_dir/$run.log)"
    file delete -force $work_dir/$run.txt
    set ::env(CORRELATION_SIDE) $run
    if {[catch {exec $openroad -no_init -exit [info script] >& $work_dir/$run.log} message]} {
      fail "the $run session stopped, see $work_dir/$run.log"
    }
  }
  unset ::env(CORRELATION_SIDE)

  foreach run {extraction estimate} {
    foreach row [read_table $work_dir/$run.txt] {
      set key [lindex $row 0]
      switch $key {
        summary { set summary($run,[lindex $row 1]) [number [lindex $row 2] "$run [lindex $row 1]"] }
        path { set path($run,[lindex $row 1]) [lrange $row 2 end] }
        layer { set length($run,[lindex $row 1]) [number [lindex $row 2] "$run [lindex $row 1] length"] }
        netcap { set netcap($run) [number [lindex $row 1] "$run wire capacitance"] }
        default { fail "unreadable line in $run.txt: $row" }
      }
    }
  }

  # Design summary
  puts ""
  puts [format "%-28s %12s %12s %10s" "Setup at SS" "Estimate" "Extraction" "Est - Ext"]
  foreach {item label} {wns "Worst slack (ps)" tns "Total negative (ps)" failing "Failing endpoints"} {
    foreach run {estimate extraction} {
      if {![info exists summary($run,$item)]} {
        fail "no $item from the $run"
      }
    }
    puts [format "%-28s %12.1f %12.1f %10.1f" $label $summary(estimate,$item) $summary(extraction,$item) \
      [expr {$summary(estimate,$item) - $summary(extraction,$item)}]]
  }

  # Worst extracted paths, each endpoint timed on the estimate
  set ends [lsort -unique [lmap key [array names path extraction,*] {string range $key 11 end}]]
  set ranked [lsort -real -index 1 [lmap end $ends {list $end [lindex $path(extraction,$end) 0]}]]
  puts ""
  puts [format "%4s %-56s %9s %9s %8s %9s" "Rank" "Endpoint (worst extracted paths)" "Est (ps)" "Ext (ps)" "Est-Ext" "Capture"]
  set rank 0
  set worst_gap -1e9
  set sum_gap 0.0
  foreach item $ranked {
    lassign $item end
    if {![info exists path(estimate,$end)]} {
      fail "no estimate slack at $end"
    }
    lassign $path(extraction,$end) ext_slack ext_capture
    lassign $path(estimate,$end) est_slack est_capture
    foreach value [list $ext_slack $ext_capture $est_slack $est_capture] {
      number $value "slack or clock at $end"
    }
    set gap [expr {$est_slack - $ext_slack}]
    set sum_gap [expr {$sum_gap + $gap}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
    }
    incr rank
    if {$rank <= 40} {
      set shown [expr {[string length $end] > 56 ? "...[string range $end end-52 end]" : $end}]
      puts [format "%4d %-56s %9.1f %9.1f %8.1f %9.1f" $rank $shown $est_slack $ext_slack $gap \
        [expr {$est_capture - $ext_capture}]]
    }
  }
  if {$rank == 0} {
    fail "no paths to compare"
  }
  puts [format "%d paths: estimate minus extraction %.1f ps on average, %.1f ps at most" \
    $rank [expr {$sum_gap / $rank}] $worst_gap]

  # Wire of the nets on those paths, by layer
  puts ""
  puts [format "%-6s %14s %14s %8s" "Layer" "Guides (um)" "Routed (um)" "Ratio"]
  foreach layer $wire_layers {
    foreach run {estimate extraction} {
      if {![info exists length($run,$layer)]} {
        fail "no $layer length from the $run"
      }
    }
    if {$length(estimate,$layer) == 0 && $length(extraction,$layer) == 0} continue
    set ratio [expr {$length(estimate,$layer) > 0 ? $length(extraction,$layer) / $length(estimate,$layer) : 0}]
    puts [format "%-6s %14.1f %14.1f %8.2f" $layer $length(estimate,$layer) $length(extraction,$layer) $ratio]
  }
  foreach run {estimate extraction} {
    if {![info exists netcap($run)]} {
      fail "no wire capacitance from the $run"
    }
  }
  puts [format "%-6s %14.1f %14.1f %8.2f  (wire capacitance, fF)" "all" $netcap(estimate) $netcap(extraction) \
    [expr {$netcap(extraction) / $netcap(estimate)}]]
  exit 0
}

# One side: load its database and parasitics
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
suppress_message STA 1010
suppress_message GRT 241
set ::clock_tree_built 1
if {$side eq "extraction"} {
  flow_load $::env(EXT_DB)
  flow_read_sdc
  read_spef -corner slow $::env(EXT_SPEF)
} else {
  flow_load $::env(EST_DB)
  flow_read_sdc
  if {[info exists ::env(PARASITICS)]} {
    source $::env(PARASITICS)
    flow_note "read [file tail $::env(PARASITICS)]"
  }
  estimate_parasitics -global_routing
}
set out [open $work_dir/$side.txt.tmp w]

# Design figures at SS
set scene [lindex [sta::scenes] 0]
puts $out "summary wns [expr {[sta::worst_slack_cmd max] * 1e12}]"
puts $out "summary tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]"
puts $out "summary failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]"
flow_note "design figures"

# Slack and capture clock arrival at each endpoint of the worst paths
proc path_figures {path_end} {
  set slack [get_property $path_end slack]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  return [list $slack $capture]
}
if {$side eq "extraction"} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lrange $path_ends 0 [expr {$path_count - 1}]]
  set nets {}
  foreach path_end $path_ends {
    puts $out [list path [get_full_name [get_property $path_end endpoint]] {*}[path_figures $path_end]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_driver $pin]} {
        set net [sta::Pin_net $pin]
        if {$net ne "NULL"} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  set nets [dict keys $nets]
  set fh [open $work_dir/nets.txt w]
  puts $fh [join $nets "\n"]
  close $fh
} else {
  foreach row [read_table $work_dir/extraction.txt] {
    if {[lindex $row 0] ne "path"} continue
    set end [lindex $row 1]
    set target [get_ports -quiet $end]
    if {[llength $target] == 0} {
      set target [get_pins $end]
    }
    set path_ends [find_timing_paths -path_delay max -to $target -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      fail "no path to $end on the estimate"
    }
    puts $out [list path $end {*}[path_figures [lindex $path_ends 0]]]
  }
  set nets [read_table $work_dir/nets.txt]
}
flow_note "[llength $nets] nets on the paths"

# Wire of those nets by layer, and their wire capacitance
set tool [expr {$side eq "extraction" ? "detailed_route" : "global_route"}]
foreach {layer length} [layer_lengths $nets $tool $work_dir/$side.wire.csv] {
  puts $out "layer $layer $length"
}
set wire_cap 0.0
foreach name $nets {
  set wire_cap [expr {$wire_cap + [sta::Net_wire_capacitance [get_nets $name] $scene max] * 1e15}]
}
puts $out "netcap $wire_cap"
close $out
file rename -force $work_dir/$side.txt.tmp $work_dir/$side.txt
flow_note "wrote $side.txt"
