# Fill, the routed database and netlist for sign-off, and timing on extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the
# wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/11_final.odb
write_def $::env(RESULTS_DIR)/11_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(RESULTS_DIR)/11_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/11_final.spef
read_spef $::env(RESULTS_DIR)/11_final.spef

# The port budgets' reference register is picked again on the extracted wires, as
# sign-off picks it.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1 > $::env(RESULTS_DIR)/reports/11_final_latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(RESULTS_DIR)/reports/11_final_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -scene fast > $::env(RESULTS_DIR)/reports/11_final_hold.rpt
report_design_area
