# Repair and detailed placement of the top at 1.0 GHz, with the placement reports

source [file dirname [info script]]/read_design.tcl

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Supplies of the cells that repair added
global_connect

# Reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
set routable [check_routability -report_file $::env(RESULTS_DIR)/7_place_congestion.rpt]
puts "routability estimate: [expr {$routable ? "no overflow" : "overflow"}]"

write_db $::env(RESULTS_DIR)/7_place.odb
write_def $::env(RESULTS_DIR)/7_place.def
