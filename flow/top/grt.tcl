# Global route, judged for overflow first, then timing repair on its wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]

# The route stops where a layer runs out of tracks, so a congested channel is found
# here and not after detailed routing. Its report also names the gcells that are over
# the adjusted capacity.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $::env(RESULTS_DIR)/reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# Repair on global routes
global_route -start_incremental

# The trunk along the spine comes out slower on its routes than estimated, and
# unevenly, so the tree is evened out before the data paths are repaired.
tool_even_tree
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# The test controls are constants in the functional constraints, so repair would pass
# their buffer trees by, while sign-off holds those nets to the slew limit as well.
# Their case analysis is lifted for the electrical repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/9_congestion_repaired.rpt

# Timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $::env(RESULTS_DIR)/reports/9_grt_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS_DIR)/reports/9_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -scene fast > $::env(RESULTS_DIR)/reports/9_grt_hold.rpt
report_design_area

global_connect
write_db $::env(RESULTS_DIR)/9_grt.odb
write_def $::env(RESULTS_DIR)/9_grt.def
