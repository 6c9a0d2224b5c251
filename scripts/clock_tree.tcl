# Clock tree insertion delay, skew and clock slew

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set max_insertion_ps 350.0
set max_skew_ps 80.0
set corner_sets {SS slow TT typical FF fast}
set modes {func shift}
set session_timeout 900
set parallel_sessions 3

# More clock pins than this on one net mean that no tree was built there
set max_net_sinks 64

proc fail {text} {
  puts "clock tree: FAIL, $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc mode_sdc {mode} {
  set sdc [setting CLOCK_SDC_[string toupper $mode] [file join $::root constraints $mode.sdc]]
  if {![file isfile $sdc]} {
    fail "constraints file $sdc does not exist"
  }
  return $sdc
}

# Walk a clock from its port through buffers, inverters and clock gates
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set network [dict create sinks {} tree_pins {} on_port 0 widest 0 widest_net "" other {}]
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set clock_pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        dict lappend network sinks $pin
        incr clock_pins
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        dict lappend network tree_pins $pin
        if {[string match ICG* $master]} {
          incr clock_pins
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            dict lappend network tree_pins "[$inst getName]/[[$out getMTerm] getName]"
            lappend nets [$out getNet]
          }
        }
      } else {
        dict lappend network other $pin
      }
    }
    if {[$net getName] eq [[$bterm getNet] getName]} {
      dict set network on_port $clock_pins
    }
    if {$clock_pins > [dict get $network widest]} {
      dict set network widest $clock_pins
      dict set network widest_net [$net getName]
    }
  }
  return $network
}

# ---------------------------------------------------------------------------
# One session: one mode at one corner

proc measure_session {mode corner} {
  global corner_sets max_insertion_ps max_skew_ps liberty macro_libs platform clock_wire_layer
  set_thread_count 1
  foreach id {1111 1212 1140} {
    suppress_message STA $id
  }

  read_db $::env(CHECK_DB)
  foreach lib [concat $liberty([dict get $corner_sets $corner]) $macro_libs] {
    read_liberty $lib
  }

  # Record clock-path slew limits as the constraints set them
  set ::clock_slew_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      lappend ::clock_slew_limits $args
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode]
  rename set_max_transition {}
  rename sdc_set_max_transition set_max_transition
  source [file join $::root flow dmvr parasitics.tcl]

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
  # leaves gated registers without a clock. The clock path is the same with
  # scan_en free, so shift is measured that way.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "  scan_en is left free in shift, because OpenSTA stops the clock at an ICG held open"
  }

  # Parasitics
  set spef [setting CLOCK_SPEF]
  if {$spef ne ""} {
    set spef [string map [list "{corner}" $corner] $spef]
    if {![file isfile $spef]} {
      fail "parasitics file $spef does not exist"
    }
    read_spef $spef
    set parasitics "spef"
    puts "  parasitics read from $spef"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated"
    puts "  parasitics estimated from placement with clock wires on $clock_wire_layer (no SPEF given)"
  }

  # Sinks: every register and macro clock pin, on its active edge
  puts "  late clock arrivals, with the derates that the constraints set"
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  set figures {}
  set failures 0
  set counted 0
  set macro_sinks 0

  # Report in ps, whatever units the constraints chose
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      fail "no register clock pin is on clock $name"
    }
    set earliest ""
    set latest ""
    set earliest_early ""
    set register_sum 0.0
    set register_count 0
    foreach pin $pins {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(SDFH|DFFH|fakeram)} $master]} {
        set edge rise
      } elseif {[regexp {^(SDFL|DFFL)} $master]} {
        set edge fall
      } else {
        fail "[get_full_name $pin] is on $master, whose active edge is not known here"
      }
      if {[string match fakeram* $master]} {
        incr macro_sinks
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "clock $name does not reach [get_full_name $pin] in $mode at $corner"
      }
      set arrival [expr {$arrival * $to_ps}]
      set early [expr {[get_property $pin arrival_min_$edge] * $to_ps}]

      # Mean over the registers alone, the reference of the port budgets
      if {![string match fakeram* $master]} {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
      }
      if {$earliest_early eq "" || $early < $earliest_early} {
        set earliest_early $early
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    incr counted [llength $pins]
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set early_skew [expr {$insertion - $earliest_early}]
    if {$register_count == 0} {
      fail "no register clock pin besides the macros is on clock $name"
    }
    set mean [expr {$register_sum / $register_count}]
    set result pass
    if {$insertion > $max_insertion_ps || $skew > $max_skew_ps} {
      set result FAIL
      incr failures
    }
    puts [format "  %-5s %-2s %-4s %5d sinks, insertion %6.1f ps, earliest %6.1f ps, skew %5.1f ps  %s" \
      $mode $corner $name [llength $pins] $insertion [lindex $earliest 0] $skew $result]
    puts "    latest   [lindex $latest 1]"
    puts "    earliest [lindex $earliest 1]"
    puts [format "    spread from the earliest early arrival %.1f ps (not judged)" $early_skew]
    puts [format "    mean arrival at %d registers %.1f ps (not judged)" $register_count $mean]
    lappend figures [format "%s %s %s sinks=%d insertion_ps=%.1f earliest_ps=%.1f skew_ps=%.1f early_skew_ps=%.1f mean_ps=%.1f parasitics=%s %s" \
      $mode $corner $name [llength $pins] $insertion [lindex $earliest 0] $skew $early_skew $mean $parasitics $result]
  }
  if {$macro_sinks != $macros} {
    fail "$macro_sinks macro clock pins are timed, but the database holds $macros macros"
  }
  if {$counted != $registers + $macros} {
    fail "$counted clock pins are timed, but the database holds $registers registers and $macros macros"
  }

  # Clock slew, where the constraints limit it
  if {[llength $::clock_slew_limits] == 0} {
    puts "  the SDC sets no clock-path slew limit (set_max_transition -clock_path), so clock slew is not measured"
  }
  foreach limit $::clock_slew_limits {
    set values {}
    foreach item $limit {
      if {![string match -* $item]} {
        lappend values $item
      }
    }
    lassign $values value objects
    set value [expr {$value * $to_ps}]
    if {[lsearch -exact $limit -rise] >= 0 || [lsearch -exact $limit -fall] >= 0} {
      puts "  note: set_max_transition $limit is applied to both edges here"
    }
    foreach clock $objects {
      set name [get_property $clock full_name]
      set over 0
      set pins 0
      set worst {0 ""}
      foreach source [get_property $clock sources] {
        set network [clock_network [get_full_name $source]]
        foreach pin [concat [dict get $network tree_pins] [dict get $network sinks]] {
          set sta_pin [sta::find_pin $pin]
          if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            fail "the timer has no pin $pin"
          }
          set slew [expr {[get_property $sta_pin slew_max] * $to_ps}]
          incr pins
          if {$slew > [lindex $worst 0]} {
            set worst [list $slew $pin]
          }
          if {$slew > $value} {
            incr over
            if {$over <= 10} {
              puts [format "    slew %.1f ps at %s, limit %.1f ps" $slew $pin $value]
            }
          }
        }
      }
      set result [expr {$over ? "FAIL" : "pass"}]
      if {$over} {
        incr failures
      }
      puts [format "  %-5s %-2s %-4s clock slew at %d pins, worst %.1f ps at %s, limit %.1f ps, %d over  %s" \
        $mode $corner $name $pins {*}$worst $value $over $result]
      lappend figures [format "%s %s %s slew_pins=%d worst_slew_ps=%.1f slew_limit_ps=%.1f %s" \
        $mode $corner $name $pins [lindex $worst 0] $value $result]
    }
  }

  set handle [open $::env(CLOCK_SESSION_OUT) w]
  puts $handle [join $figures "\n"]
  close $handle
  exit [expr {$failures ? 2 : 0}]
}

if {[setting CLOCK_SESSION] ne ""} {
  set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
  source [file join $root flow dmvr setup.tcl]
  measure_session {*}$::env(CLOCK_SESSION)
}

# ---------------------------------------------------------------------------
# Every mode and corner, each in a session of its own

set database [setting CHECK_DB]
set output [setting CLOCK_FIGURES]
if {$database eq ""} {
  fail "no database given in CHECK_DB"
}
if {![file isfile $database]} {
  fail "database $database does not exist"
}
if {$output eq ""} {
  fail "no output file given in CLOCK_FIGURES"
}
file delete -force $output
foreach mode $modes {
  mode_sdc $mode
}
set spef [setting CLOCK_SPEF]
if {$spef ne ""} {
  foreach corner [dict keys $corner_sets] {
    set file [string map [list "{corner}" $corner] $spef]
    if {![file isfile $file]} {
      fail "parasitics file $file does not exist"
    }
  }
}

# Require a built tree before any timing
puts "clock tree: reading $database"
read_db $database
foreach port {clk hclk} {
  set network [clock_network $port]
  set sinks [llength [dict get $network sinks]]
  set tree [expr {[llength [dict get $network tree_pins]] / 2}]
  puts "  $port: $sinks register and macro clock pins, $tree buffers, inverters and gates"
  if {[dict get $network on_port] > 0} {
    fail "no clock tree exists: [dict get $network on_port] clock pins hang directly on port $port"
  }
  if {[dict get $network widest] > $max_net_sinks} {
    fail "no clock tree exists: net [dict get $network widest_net] of $port drives [dict get $network widest] clock pins"
  }
  if {[llength [dict get $network other]] > 0} {
    puts "  note: $port also reaches [llength [dict get $network other]] other pins, such as [lindex [dict get $network other] 0]"
  }
}

# Run the sessions, a few at a time, with their output prefixed
set pending {}
foreach mode $modes {
  foreach corner [dict keys $corner_sets] {
    lappend pending [list $mode $corner]
  }
}
set running {}
set failed {}
set parts {}

proc session_output {channel key} {
  if {[gets $channel line] >= 0} {
    if {![regexp {^(\[INFO|OpenROAD|Features|This program|Components)} $line]} {
      puts "\[$key\] $line"
    }
    return
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} {
      lappend ::failed $key
    }
    after cancel [dict get $::running $key timer]
    dict unset ::running $key
    start_sessions
  }
}

proc session_timeout {key} {
  set pids [dict get $::running $key pids]
  puts "\[$key\] timed out after $::session_timeout s"
  foreach process $pids {
    catch {exec kill $process}
  }
}

proc start_sessions {} {
  while {[dict size $::running] < $::parallel_sessions && [llength $::pending]} {
    set session [lindex $::pending 0]
    set ::pending [lrange $::pending 1 end]
    set key [join $session " "]
    set part "$::output.[join $session _]"
    file delete -force $part
    lappend ::parts $part
    set ::env(CLOCK_SESSION) $session
    set ::env(CLOCK_SESSION_OUT) $part
    set channel [open "|openroad -no_init -exit $::script 2>@1" r]
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list session_output $channel $key]
    set timer [after [expr {$::session_timeout * 1000}] [list session_timeout $key]]
    dict set ::running $key [dict create pids [pid $channel] timer $timer]
    puts "clock tree: started $key"
  }
  if {[dict size $::running] == 0 && [llength $::pending] == 0} {
    set ::finished 1
  }
}
unset -nocomplain ::env(CLOCK_SESSION)
start_sessions
vwait ::finished

# Gather the figures
set lines [list "# Generated by scripts/clock_tree.tcl" "database $database"]
set missing {}
foreach part $parts {
  if {[file isfile $part]} {
    set handle [open $part]
    lappend lines {*}[split [string trim [read $handle]] "\n"]
    close $handle
    file delete $part
  } else {
    lappend missing [string map {_ " "} [lindex [split $part .] end]]
  }
}
if {[llength $missing]} {
  fail "no figures from [join $missing {, }], so none are written"
}
set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
puts "clock tree: figures written to $output"
if {[llength $failed]} {
  fail "limits missed in [join $failed {, }] (insertion at most $max_insertion_ps ps, skew at most $max_skew_ps ps, and clock slew where the constraints limit it)"
}
puts "clock tree: pass, insertion and skew within $max_insertion_ps and $max_skew_ps ps in every mode and corner"
