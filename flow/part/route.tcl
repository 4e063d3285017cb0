# Detailed route on the global routes, then the antenna check

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# M1 carries the rails and cell pins only; signals go from M2 up to M6.
detailed_route -output_drc $::env(REPORTS)/11_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# The routing blockage over the write-buffer macro has served, and sign-off
# would read it as part of the macro.
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Antennas
# The technology LEF has no antenna rules and the kit no diode cell, so the check
# is the whole step; anything it finds stops the flow.
set antenna_faults [check_antennas -report_file $::env(REPORTS)/11_antenna.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna violations"
}

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
