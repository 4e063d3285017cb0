# Timing and routing ECO on the routed top

set ::clock_tree_built 1
set ::typical_corner 1
source [file join [file dirname [info script]] read_corners.tcl]

set eco_stem $::env(RESULTS_DIR)/11_final
set eco_reports $::env(RESULTS_DIR)/reports
set eco_route_report $eco_reports/10_route_drc.rpt
set eco_record $::env(ECO_RECORD)
set eco_platform $::env(PLATFORM_DIR)

# Hold at the typical corner
# Sign-off judges hold at TT too, and on release layout T14 its worst hold was there:
# +1.0 ps at u_part3/cl_req_valid, where our extraction read +3.5 ps at TT and the
# flow, which times SS and FF only, had not looked. The ECO opens TT as well, and
# keeps 8 ps at the ends it names, since sign-off read hold on the cluster request
# inputs up to 2.5 ps worse than our extraction.
set eco_hold_margin 8.0

# As in the final stage, the port budgets' reference register is picked again on
# the extracted wires.
proc read_extraction {spef} {
  read_spef -corner slow $spef
  read_spef -corner typ $spef
  read_spef -corner fast $spef
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] .. common eco.tcl]
