# dmvr clock tree

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

flow_load $out/3_place.odb

# Read the SLVT buffers into a placement that was made without them
if {[[ord::get_db] findMaster $clock_root_buffer] eq "NULL"} {
  read_lef -library $clock_lef
}
flow_read_sdc
set_dont_use $dont_use
unset_dont_use $clock_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net. The tree builder would
# otherwise give them a tree of their own, clocked well ahead of the registers.
set macro_clocks {}
foreach inst [concat [flow_insts_of fakeram7_64x256] [flow_insts_of fakeram7_128x64]] {
  [$inst findITerm clk] disconnect
  lappend macro_clocks $inst
}
flow_note "[llength $macro_clocks] macro clock pins taken off the clock net"

# Split sinks, each {iterm x y}, into clusters of at most max nearby sinks
# within a box of the given half perimeter, by halving along the longer side
proc split_clusters {sinks max span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {int(ceil([llength $sinks] / double($max))) / 2 * $max}]
  if {$cut == 0} {
    set cut [expr {[llength $sinks] / 2}]
  }
  return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $max $span] \
    [split_clusters [lrange $sorted $cut end] $max $span]]
}

# Register clock pins on a net, with the centres of their cells
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

# Move a cluster's sinks onto a net and put its driver at their centre
proc drive_cluster {driver net cluster} {
  set x 0
  set y 0
  foreach sink $cluster {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $net
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $cluster]
  $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
  $driver setPlacementStatus PLACED
}

# Leaf stage: every core register hangs on a clock gate, or on a buffer
# matched to a gate's delay, in clusters of nearby registers. Each clock
# gate is copied for each cluster of its registers, and the copy stands at
# the cluster's centre. The tree builder then balances gates and matched
# buffers as its sinks, and no gated net needs a tree of its own below the
# gate, which was the deepest part of the tree.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set clock_nets {}
set gates 0
foreach gate [flow_insts_of ICG*] {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[llength [register_sinks $gated_net]] == 0} {
    error "clock gate [$gate getName] drives no register"
  }
  set clusters [split_clusters [register_sinks $gated_net] $clock_leaf_size [flow_um $clock_leaf_span]]
  $gate swapMaster $gate_master
  drive_cluster $gate $gated_net [lindex $clusters 0]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    drive_cluster $copy $net $cluster
  }
  incr gates [llength $clusters]
}
set clk_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster $clock_match_buffer]
set index 0
foreach cluster [split_clusters [register_sinks $clk_net] $clock_leaf_size [flow_um $clock_leaf_span]] {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_match_$index]
  [$buffer findITerm A] connect $clk_net
  set net [odb::dbNet_create $block clknet_match_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  drive_cluster $buffer $net $cluster
  incr index
}
global_connect
detailed_placement
flow_note "leaf stage: $gates clock gates and $index matched buffers, at most $clock_leaf_size registers within $clock_leaf_span um each"

# Build the register tree from SLVT buffers down to the leaf stage, and
# the fabric clock's tree. Gated and matched nets get no tree of their own.
# The builder's dummy loads are left out: with both corners loaded it stops
# on the dummy cell INVx4_ASAP7_75t_R, finding no physical master (CTS-0118).
clock_tree_synthesis -library $clock_library -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [list [$clk_net getName] [[[$block findBTerm hclk] getNet] getName]] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
flow_note "clock tree built"

# Drive the trunk from a buffer just inside the clk pin on the south edge.
# The port's driving cell otherwise drives the whole trunk wire.
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_port]
set trunk_net [odb::dbNet_create $block clknet_port]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk_net
$port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMin] + 2 * [flow_um $row_height]}]
$port_buffer setPlacementStatus PLACED
global_connect
detailed_placement

# Give every clock gate and matched buffer a leaf buffer. The builder can
# hang a lone sink straight on an upper tree buffer, and its registers are
# then clocked a whole stage early (run r14: one gate, 90 ps of skew at SS).
set leaf_master ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set leaf_master [[$inst getMaster] getName]
    break
  }
}
if {$leaf_master eq ""} {
  error "the clock tree has no leaf buffer"
}
set unbuffered 0
foreach sink [concat [flow_insts_of ICG*] [lmap name [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clkbuf_match_*] {$block findInst $name}]] {
  set pin [expr {[string match ICG* [[$sink getMaster] getName]] ? "CLK" : "A"}]
  set driver [[[$sink findITerm $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  incr unbuffered
  insert_buffer -buffer_cell $leaf_master -load_pins [get_pins [$sink getName]/$pin] \
    -buffer_name clkbuf_leaf_added -net_name clknet_leaf_added
  set net [[$sink findITerm $pin] getNet]
  $net setSigType CLOCK
  flow_note "[$sink getName] was driven by [[$driver getInst] getName], now by [[[$net getFirstOutput] getInst] getName] ($leaf_master)"
}
if {$unbuffered > 0} {
  global_connect
  detailed_placement
}
flow_note "$unbuffered clock gates and matched buffers given a leaf buffer"

# Clock pins of the registers below a tree cell
proc cone_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
        lappend pins [sta::find_pin "[$sink getName]/CLK"]
        continue
      }
      foreach out [$sink getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $pins
}

# Delay buffers on a register's clock path, nearest the register first
proc path_delay_buffers {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match delaybuf* [$driver getName]]} {
      lappend found $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} break
    set net $input
  }
  return $found
}

# Latest register clock pin at the slow corner, and its arrival
proc latest_register {} {
  estimate_parasitics -placement
  set latest {0.0 ""}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  return $latest
}

# Take delay buffers off the latest register's clock path, nearest the
# register first. The builder pads the ungated tree and the shallow gated
# trees by chains of delay buffers, and those branches hold the latest
# registers. A buffer stays where the earliest register behind it would
# fall below the floor. Its driver takes on its loads, so a removal can
# make other branches later: such a removal is undone and ends the trim.
set_propagated_clock [get_clocks clk]
set kept {}
lassign [latest_register] latest latest_pin
for {set round 0} {$round < 40} {incr round} {
  set removed ""
  foreach candidate [path_delay_buffers $latest_pin] {
    if {[dict exists $kept [$candidate getName]]} continue
    set earliest 1e9
    foreach pin [cone_pins $candidate] {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    if {$earliest - $delay_buffer_guess < $clock_trim_floor} {
      dict set kept [$candidate getName] 1
      continue
    }
    set in_net [[$candidate findITerm A] getNet]
    set out_net [[$candidate findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    set removed [list [$candidate getName] [$candidate getMaster] [$candidate getLocation] [$out_net getName] $loads]
    odb::dbInst_destroy $candidate
    odb::dbNet_destroy $out_net
    break
  }
  if {$removed eq ""} break
  lassign [latest_register] arrival pin
  lassign $removed name master location net_name loads
  if {$arrival > $latest} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    flow_note [format "%s put back, since the latest register moved to %.1f ps" $name $arrival]
    break
  }
  flow_note [format "%s removed, latest register at %.1f ps" $name $arrival]
  set latest $arrival
  set latest_pin $pin
}
flow_note [format "delay buffers trimmed, latest register at %.1f ps" $latest]

# Clock buffers whose input reaches the port through buffers alone
proc ungated_buffers {port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set here $inst
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [[$here findITerm A] getNet]
      if {[llength [$net getBTerms]] > 0} {
        if {[[lindex [$net getBTerms] 0] getName] eq $port} {
          lappend found $inst
        }
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set here $driver
    }
  }
  return $found
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Mean arrival at the core clock's registers at the slow corner
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set arrival [pin_arrival $inst CLK]
  if {[scan_clock_root [$inst findITerm CLK]] ne "clk"} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set mean_latency [expr {$sum / $count}]
flow_note [format "mean arrival at %d clk registers %.1f ps" $count $mean_latency]

# Hang each SRAM clock pin on the ungated register tree through its own
# buffer at the band end of its channel. Each tap is a clock buffer output
# near that point, chosen and then corrected by measurement so that the
# macro is clocked the set lead ahead of the mean register, which saves
# hold cells on the macro inputs.
set taps {}
foreach inst [ungated_buffers clk] {
  lassign [$inst getLocation] x y
  lappend taps [list $inst [pin_arrival $inst Y] $x $y]
}
proc best_tap {want x0 y0} {
  set best ""
  set best_cost 1e18
  foreach tap $::taps {
    lassign $tap candidate arrival x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($::dbu)}]
    set cost [expr {abs($arrival - $want) + $::tap_cost_per_um * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}
set buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set target [expr {$mean_latency - $macro_clock_lead}]
set hangers {}
set index 0
foreach inst $macro_clocks {
  set macro_box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set mouth_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$macro_box yMin] > [[$block getCoreArea] yMin] + [$macro_box getDY]} {
    set mouth_y [expr {[$macro_box yMin] - [flow_um $macro_halo] - 2 * [flow_um $row_height]}]
  } else {
    set mouth_y [expr {[$macro_box yMax] + [flow_um $macro_halo]}]
  }
  set tap [best_tap [expr {$target - $macro_buffer_delay}] $mouth_x $mouth_y]
  if {$tap eq ""} {
    error "no ungated clock buffer to feed [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[lindex $tap 0] findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $mouth_x $mouth_y
  $buffer setPlacementStatus PLACED
  lappend hangers [list $inst $buffer $tap $mouth_x $mouth_y "" 0]
  incr index
}
global_connect
detailed_placement

# Move each tap by the measured error of the macro's arrival, and where no
# other tap is nearer the target, resize the macro's buffer by one step. A
# move also loads the new tap's net, so keep the best tap and size seen
# for each macro.
proc connect_tap {buffer tap master} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[[lindex $tap 0] findITerm Y] getNet]
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
}
proc resize_step {master error} {
  set sizes $::clock_macro_buffers
  set index [lsearch -exact $sizes $master]
  if {$error < 0 && $index > 0} {
    return [lindex $sizes [expr {$index - 1}]]
  }
  if {$error > 0 && $index < [llength $sizes] - 1} {
    return [lindex $sizes [expr {$index + 1}]]
  }
  return $master
}
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach hanger $hangers {
    lassign $hanger inst buffer tap mouth_x mouth_y best best_error
    set master [[$buffer getMaster] getName]
    set error [expr {[pin_arrival $inst clk] - $target}]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best [list $tap $master]
      set best_error $error
    }
    if {abs($error) > $macro_clock_tolerance && $pass < 5} {
      set new_tap [best_tap [expr {[lindex $tap 1] - $error}] $mouth_x $mouth_y]
      set new_master $master
      if {[lindex $new_tap 0] eq [lindex $tap 0]} {
        set new_master [resize_step $master $error]
      }
      if {[lindex $new_tap 0] ne [lindex $tap 0] || $new_master ne $master} {
        connect_tap $buffer $new_tap $new_master
        set tap $new_tap
        incr moved
      }
    }
    lappend updated [list $inst $buffer $tap $mouth_x $mouth_y $best $best_error]
  }
  set hangers $updated
  flow_note "macro clock taps, pass $pass: $moved moved or resized"
  if {$moved == 0} break
}
foreach hanger $hangers {
  lassign $hanger inst buffer tap mouth_x mouth_y best
  connect_tap $buffer {*}$best
}
estimate_parasitics -placement
foreach hanger $hangers {
  lassign $hanger inst buffer tap mouth_x mouth_y best
  flow_note [format "%s clocked at %.1f ps from %s through %s, target %.1f ps" [$inst getName] \
    [pin_arrival $inst clk] [[lindex $best 0 0] getName] [lindex $best 1] $target]
}
flow_note "macro clock buffers placed"

# Time the propagated tree with the port budgets counted from it
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement

# Clock latency over every register and macro clock pin, early to late at
# each corner (the clock tree check gives the late spread, corner by corner)
proc report_tree {file} {
  close [open $file w]
  foreach corner $::corners {
    tee -append -file $file [list report_clock_latency -clocks {clk hclk} -scenes $corner -digits 1]
  }
}
report_tree $reports/4_cts_latency.txt
foreach corner $corners {
  tee -variable text [list report_clock_latency -clocks clk -scenes $corner -digits 1]
  regexp {\n\s*([\d.-]+)\s+([\d.-]+)\s+latency\n\s+([\d.-]+)\s+skew} $text -> low high skew
  flow_note "clk at $corner: latency $low ps earliest to $high ps latest"
}

flow_note_slack "tree built"

# Repair setup, then hold with a margin at both corners, using the hold buffers
repair_timing -setup -verbose
flow_note_slack "setup repaired"
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
flow_note_slack "hold repaired"

# Delay rst_n into the reset synchronizer's first stage. In shift the pin
# is an input timed against clk, but the functional constraints that the
# flow repairs hold it asynchronous, and run r11 missed its hold by up to
# 14 ps at FF.
foreach inst [flow_insts_of SDF*] {
  if {[string match u_reset_sync.stage1* [$inst getName]]} {
    error "the reset synchronizer's first stage is a scan flop"
  }
}
set first_stage [lsearch -inline -glob [lmap inst [flow_insts_of DFF*] {$inst getName}] u_reset_sync.stage1*]
if {$first_stage eq ""} {
  error "no reset synchronizer first stage found"
}
insert_buffer -buffer_cell $reset_delay_cell -load_pins [get_pins $first_stage/D] \
  -buffer_name reset_delay -net_name reset_delayed
flow_note "rst_n delayed into $first_stage by $reset_delay_cell"

# Count the hold buffers in front of each macro's inputs
set fh [open $reports/4_cts_macro_hold.txt w]
puts $fh "# macro, inputs, hold buffers in front of its inputs"
set total 0
foreach inst $macro_clocks {
  set count 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    incr inputs
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $before [$driver getName]]} break
      incr count
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set net [$candidate getNet]
        }
      }
    }
  }
  puts $fh [format "%s %d %d" [$inst getName] $inputs $count]
  incr total $count
}
close $fh
flow_note "$total hold buffers in front of macro inputs"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
flow_note_slack "legalized"
report_tree $reports/4_cts_latency_final.txt
flow_report $reports/4_cts_timing.txt \
  {report_worst_slack -max -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -group_path_count 5 -format end} \
  {report_checks -path_delay min -group_path_count 5 -format end} \
  {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1} \
  {report_checks -path_delay min -fields {slew capacitance fanout} -digits 1}

set failures [flow_check_macros]
incr failures [flow_check_supplies]
if {$failures > 0} {
  write_db $out/4_cts-failed.odb
  error "$failures clock tree checks failed"
}
flow_save $out/4_cts.odb
