# Timing and routing ECO on the routed partition

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

set eco_stem $::env(STAGE_OUT)
set eco_reports $::env(REPORTS)
set eco_route_report $eco_reports/11_route_drc.rpt
set eco_record $::env(ECO_RECORD)
set eco_platform $::env(FLOW_PLATFORM)

proc read_extraction {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

source [file join [file dirname [info script]] .. common eco.tcl]
