# dmvr final database and views

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/dmvr/setup.tcl
source $::env(FLOW_DIR)/dmvr/extraction.tcl
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

flow_load $out/5_4_vt_swap.odb
set ::clock_tree_built 1
flow_read_sdc

# Write the database, DEF and netlist before extraction, which drops the
# router's patches from the wires
flow_save $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc
flow_note "wrote the DEF, netlist and constraints"

# Extract with the kit's rules and via resistance, as sign-off does. The
# rules hold one process corner, so both corners are timed on one file.
eval [kit_cut_commands]
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
flow_note_slack "extracted"

flow_report $reports/6_final_timing.txt \
  {report_worst_slack -max -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -group_path_count 5 -format end} \
  {report_checks -path_delay min -group_path_count 5 -format end} \
  {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1} \
  {report_checks -path_delay min -fields {slew capacitance fanout} -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
