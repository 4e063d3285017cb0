# Clock tree, then timing and hold repair with the port budgets measured on it

set ::clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

estimate_parasitics -placement

# Tree
# One tree from clk_core through the root gate and the unit gates, balanced
# against the ungated branch, and one from clk_ring.
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
    set tree_args $::env(CTS_ARGS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_args

# Constraints on the built tree
# The port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(REPORTS)/9_cts_latency.rpt

# Macro clock pins
# The tree builder balances the macros' clock pins with the flops of their own
# branch, so they stay on the tree as built. Their arrival is printed beside a
# flop of the ungated branch for the record.
foreach pin [get_pins {u_data_array.u_bank*.u_ram/clk u_tag_array.u_way*.u_rf/*clk u_wcb.u_data.u_rf/*clk u_fence.tick*/CLK}] {
    puts [get_full_name $pin]
    report_arrival -scene slow -digits 1 $pin
}

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/9_cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -scene fast > $::env(REPORTS)/9_cts_hold.rpt
report_design_area

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
