# dmvr placement repair and legalization

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

flow_load $out/3_1_global_place.odb
flow_read_sdc
set_dont_use $dont_use

# Drop the band-edge density strips, which steer global placement only.
# The detailed placer takes any blockage as full and could not legalize
# repair buffers there.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, capacitance and fanout, then legalize and shorten the wires
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
flow_note_slack "design repaired"

# Repair setup on the final cell order, then legalize the changed cells.
# The wire-length swaps of improve_placement, run after this repair, once
# undid 130 ps of it on the read-out's request path.
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
flow_note_slack "timing repaired"

set failures [flow_check_macros]
incr failures [flow_check_supplies]
if {$failures > 0} {
  write_db $out/3_place-failed.odb
  error "$failures placement checks failed"
}
flow_save $out/3_place.odb

# Report setup timing, which binds at the slow corner
estimate_parasitics -placement
flow_report $reports/3_place_timing.txt \
  {report_worst_slack -max -digits 1} \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -group_path_count 10 -format end} \
  {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1}
set worst_slack [sta::worst_slack_cmd max]
set total_slack [sta::total_negative_slack_cmd max]

# Report cells, area and utilization
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [flow_area cells]
set macro_area [flow_area macros]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]

# Estimate congestion by a global route, which is not saved
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "no overflow figure in the global route report"
}
flow_note "global route estimate done"

set fh [open $reports/3_place_summary.txt w]
puts $fh [format "worst_slack_ps %.1f" [expr {$worst_slack * 1e12}]]
puts $fh [format "total_negative_slack_ps %.1f" [expr {$total_slack * 1e12}]]
puts $fh [format "overflow %d" $overflow]
puts $fh [format "cells %d" $cells]
puts $fh [format "cell_area_um2 %.1f" $cell_area]
puts $fh [format "macro_area_um2 %.1f" $macro_area]
puts $fh [format "core_area_um2 %.1f" $core_area]
puts $fh [format "utilization_pct %.1f" $utilization]
close $fh
flow_note [format "worst slack %.1f ps, total negative slack %.1f ps, overflow %d" \
  [expr {$worst_slack * 1e12}] [expr {$total_slack * 1e12}] $overflow]
flow_note [format "%d cells, %.1f um2, utilization %.1f%%" $cells $cell_area $utilization]
