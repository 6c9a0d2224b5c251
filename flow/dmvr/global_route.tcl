# dmvr global routing and repair

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

flow_load $out/4_cts.odb
set ::clock_tree_built 1
flow_read_sdc
set_dont_use $dont_use

# Legalize as far as across half a macro. Repair buffers long wires over the
# macros, and a buffer over a north macro's middle lies 23 um from a row,
# beyond the detailed placer's default reach (DPL-0036 in run r12).
set legal_reach {700 200}

# Route without overflow, which stops the stage
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_note_slack "routed"

# Repair on the routed parasitics, then route again from scratch. The
# incremental router, which has no rounds to clear overflow, left 44%
# congested after 663 hold buffers went in (GRT-0116). The slew margin
# covers long nets with many loads, whose extracted slew ran up to half
# again above the estimate (run r11: 492 ps against the 320 ps limit).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
detailed_placement -max_displacement $legal_reach
check_placement -verbose
global_route -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
flow_note_slack "routed again"

# Repair what the new routes changed, with few enough cells that the
# incremental router can place them
global_route -start_incremental
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
detailed_placement -max_displacement $legal_reach
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
global_connect
estimate_parasitics -global_routing
flow_note_slack "repaired"

flow_report $reports/5_1_timing.txt \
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
  write_db $out/5_1_global_route-failed.odb
  error "$failures global routing checks failed"
}
flow_save $out/5_1_global_route.odb
