# dmvr detailed routing

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

# Use 14 threads, since only one detailed routing fits in memory and the
# stage runs alone
set thread_count 14

flow_load $out/5_1_global_route.odb
set ::clock_tree_built 1
flow_read_sdc

# Route on the guides of the global route, on the layers that
# flow_read_sdc set, with a marker report every fifth pass so that a run
# that does not converge shows early
#
# Stop after 30 passes. Run r13 was down to 7 markers at pass 21 and still
# had 4 at pass 44, about 1.6 minutes a pass. The ECO stage rips up the
# nets of any marker left and routes them again.
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 30 \
  -verbose 1
flow_note "detailed routing done"

# Fill the rows, then connect the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

set failures [flow_check_macros]
incr failures [flow_check_supplies]
set markers [detailed_route_num_drvs]
flow_note "router markers left: $markers"
if {$failures > 0} {
  write_db $out/5_2_route-failed.odb
  error "$failures routing checks failed"
}
flow_save $out/5_2_route.odb
