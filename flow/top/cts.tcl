# Top clock tree, balanced against the partitions' own insertion delay, then setup repair

set ::clock_tree_built 0
source [file join [file dirname [info script]] read_corners.tcl]

estimate_parasitics -placement

# Tree
# The trunk of clk_core runs east from the west port along the spine. Each partition
# clock pin is a sink whose own insertion delay, the clock tree path of its timing
# view, the builder takes into the balance, so it reaches the pin that much earlier
# than the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)

# Partition clock entries
# The builder balances the top's registers against the latest register of each
# partition, while the cluster links run straight through the partitions and their
# budgets count from the top's mean arrival. A short delay ahead of every partition
# clock pin brings the two closer. On global routes two LVT buffers cut the ends that
# miss setup from 129 to 6 and those within 5 ps of a hold miss from 4,083 to 2,597.
# Four buffers did worse than two.
foreach pin [get_pins u_part*/clk_core] {
  regexp {u_part([0-7])} [get_full_name $pin] -> index
  for {set stage 0} {$stage < $partition_clock_stages} {incr stage} {
    insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
      -buffer_name part${index}_clock_delay -net_name part${index}_clock_delay
  }
}

# Constraints on the built tree
# The port budgets count from the mean arrival at the top's registers, which exists
# only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1 > $::env(RESULTS_DIR)/reports/8_cts_latency.rpt

# Partition clock pins
foreach pin [get_pins {u_part*/clk_core u_part*/clk_ring}] {
  puts [get_full_name $pin]
  report_arrival -scene slow -digits 1 $pin
  report_arrival -scene fast -digits 1 $pin
}

# Repair
# Hold waits for the global routes. On them the tree comes out 100 ps later and
# less even than estimated here, so buffers placed now would pad the wrong ends.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $::env(RESULTS_DIR)/reports/8_cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -scene fast > $::env(RESULTS_DIR)/reports/8_cts_hold.rpt
report_design_area

global_connect
write_db $::env(RESULTS_DIR)/8_cts.odb
write_def $::env(RESULTS_DIR)/8_cts.def
