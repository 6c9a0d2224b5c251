# dmvr global placement and scan stitching

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)

flow_load $out/2_floorplan.odb
set sdc_messages [flow_read_sdc]
set_dont_use $dont_use

# Buffer the ports so that the placer sees their drivers (revision B's
# netlist has the buffers already)
if {$revision eq "a"} {
  buffer_ports
}
global_connect

# Place for timing, with the density above the rows' utilization
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_utilization [expr {[flow_area cells] / ($row_area / $dbu / $dbu)}]
set density [expr {min(1.0, max($place_density, $row_utilization + 0.08))}]
flow_note [format "rows %.1f%% full, placement density %.2f" [expr {100 * $row_utilization}] $density]
global_placement -timing_driven -density $density
flow_note "global placement done"

# Stitch the chains now that the flops have locations, and write the scan
# netlist that revision B starts from. Revision B keeps revision A's chains.
if {$revision eq "a"} {
  scan_stitch $out/scan_chains.txt $::env(SYNTH_DIR)/sync_first_stages.txt

  # Buffer the scan inputs, which had no loads when the ports were buffered
  set block [ord::get_db_block]
  foreach port [get_ports scan_in*] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
    regsub -all {[][]} $name _ stem
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name ${stem}buffer -net_name ${stem}buffered
  }
  flow_note "scan inputs buffered"
  write_verilog -remove_cells [list $tap_cell] $out/3_scan.v.tmp
  file rename -force $out/3_scan.v.tmp $out/3_scan.v
  flow_note "wrote 3_scan.v"
} else {
  file copy -force $::env(SYNTH_DIR)/scan_chains.txt $out/scan_chains.txt
}

# Connect the supplies of the buffers that timing-driven placement kept
global_connect

# Hold the placement to the CI rules before it is saved
set failures [flow_check_sdc $sdc_messages]
incr failures [flow_check_endpoints]
incr failures [flow_check_macros]
incr failures [flow_check_supplies -floorplanning]
if {$failures > 0} {
  write_db $out/3_1_global_place-failed.odb
  error "$failures placement checks failed"
}

flow_save $out/3_1_global_place.odb
