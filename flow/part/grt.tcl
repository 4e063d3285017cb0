# Global route, judged for overflow first, then timing repair on its wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# Write-buffer macro
# The macro sits amid its own logic, so nets cross it on M6 and drop onto its
# column of pins, where their vias crowd beyond repair. M5 over it is kept from
# signals until detailed routing is done, so that they reach its pins on M4 from
# the side.
set wcb_box [[$block findInst u_wcb.u_data.u_rf] getBBox]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] \
    [$wcb_box xMin] [$wcb_box yMin] [$wcb_box xMax] [$wcb_box yMax]

# The route stops on overflow, so a congested placement is found here and not
# after an hour of detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $::env(REPORTS)/10_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental

# The test controls are constants in the functional constraints, so repair
# would pass their buffer trees by, while sign-off holds those nets to the slew
# limit as well. Their case analysis is lifted for the electrical repair alone,
# with a margin for the step from estimated to extracted wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/10_congestion_repaired.rpt

# Timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/10_grt_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/10_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -scene fast > $::env(REPORTS)/10_grt_hold.rpt
report_design_area

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
