# dmvr ECO routing attempt

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
set out $::env(STAGE_DIR)
set to $::env(ECO_TO)
set reports $out/reports

# Use 14 threads, as the ECO stage does
set thread_count 14

flow_load $::env(ECO_UNROUTED)
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]

# Rip up the nets of the pins that earlier attempts found without an
# access point
set fh [open $::env(ECO_RIPUP)]
set names [split [string trim [read $fh]] \n]
close $fh
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to rip up is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  flow_note "$name ripped up"
}

# Route the nets without wires. The global router leaves every net that
# has detailed wires, and its guides, as they are. The router's output also
# goes to a file, from which the stage reads the pin of a DRT-1231 stop.
global_route -congestion_report_file $reports/${to}_congestion.rpt -verbose
flow_note "global routing done"
tee -file $::env(ECO_ROUTE_LOG) [list detailed_route \
  -output_drc $reports/${to}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]
set markers [detailed_route_num_drvs]
flow_note "detailed routing done, router markers left: $markers"

# Fill the rows again, then connect the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

set failures [flow_check_macros]
incr failures [flow_check_supplies]
if {$failures > 0 || $markers > 0} {
  write_db $out/$to-failed.odb
  error "$failures ECO checks failed, $markers router markers left"
}
flow_save $out/$to.odb
