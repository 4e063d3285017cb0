# Timing and routing ECO on the routed top

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]

set eco_stem $::env(RESULTS_DIR)/11_final
set eco_reports $::env(RESULTS_DIR)/reports
set eco_route_report $eco_reports/10_route_drc.rpt
set eco_record $::env(ECO_RECORD)
set eco_platform $::env(PLATFORM_DIR)

# As in the final stage, the port budgets' reference register is picked again on
# the extracted wires.
proc read_extraction {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] .. common eco.tcl]
