# Fill, the routed database and netlist for sign-off, and timing on extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to
# the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(STAGE_OUT).v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/12_final_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -scene fast > $::env(REPORTS)/12_final_hold.rpt
report_design_area
