# Detailed route on the global routes, then the antenna check

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]

# M1 carries the rails and cell pins only. Signals go from M2 up to M7, and M8 and M9
# stay with the power grid.
detailed_route -output_drc $::env(RESULTS_DIR)/reports/10_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# Antennas
# The technology LEF has no antenna rules and the kit no diode cell, so the check is
# the whole step, and anything that it finds stops the flow.
set antenna_faults [check_antennas -report_file $::env(RESULTS_DIR)/reports/10_antenna.rpt]
if {$antenna_faults} {
  error "$antenna_faults antenna violations"
}

global_connect
write_db $::env(RESULTS_DIR)/10_route.odb
write_def $::env(RESULTS_DIR)/10_route.def
