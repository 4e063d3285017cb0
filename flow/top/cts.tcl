# Top clock tree, balanced against the partitions' own insertion delay, then setup repair

set ::clock_tree_built 0
source [file join [file dirname [info script]] read_corners.tcl]

estimate_parasitics -placement

if {$top_clock eq "trunk"} {
  # Trunk
  # The script places the trunk and the top branch, and the builder builds the top's
  # tree below the branch's end. The builder balances the branches behind gates only
  # within one clock, so that end is made a clock of its own while the tree is built.
  source [file join [file dirname [info script]] trunk.tcl]
  set_dont_touch [get_cells $trunk_cells]
  set_dont_touch [get_nets $trunk_nets]

  # clk_core itself is taken away meanwhile, or the builder buffers the port's net
  # again ahead of the trunk.
  delete_clock [get_clocks clk_core]
  create_clock -name clk_top_tree -period 1000 [get_pins clk_top_gate/Y]
  clock_tree_synthesis -buf_list $trunk_tree_buffers -root_buf $trunk_tree_root_buffer {*}$::env(CTS_ARGS)
  delete_clock [get_clocks clk_top_tree]
  read_sdc $::env(TOP_SDC)
  source [file join [file dirname [info script]] clock_entry.tcl]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set reference [top_register_mean]
  foreach index {0 1 2 3 4 5 6 7} {
    puts [format "u_part%d: offset %+.1f ps against the top's mean %.1f ps" \
      $index [partition_offset $index $reference] $reference]
  }
} else {
  # Tree
  # The trunk of clk_core runs east from the west port along the spine. Each partition
  # clock pin is a sink whose own insertion delay, the clock tree path of its timing
  # view, the builder takes into the balance, so it reaches the pin that much earlier
  # than the top's registers.
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)

  # Partition clock entries
  # The builder balances the top's registers against the latest register of each
  # partition, so the mean of a partition's registers comes out ahead of the top's, from
  # which the cluster budgets count. Each partition gets the delay ahead of its clock
  # pin that brings its registers nearest that mean, measured on its view, and at most
  # the stages that the settings allow.
  source [file join [file dirname [info script]] clock_entry.tcl]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set reference [top_register_mean]
  set step 27.0
  foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_part${index}/clk_core]
    set stage 0
    while {$stage < $partition_clock_stages} {
      set offset [partition_offset $index $reference]
      if {abs($offset + $step) >= abs($offset)} {
        break
      }
      set before [get_property $pin arrival_max_rise]
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
        -buffer_name part${index}_clock_delay -net_name part${index}_clock_delay
      estimate_parasitics -placement
      set step [expr {[get_property $pin arrival_max_rise] - $before}]
      incr stage
    }
    puts [format "u_part%d: clock entry stages %d, offset %+.1f ps against the top's mean %.1f ps" \
      $index $stage [partition_offset $index $reference] $reference]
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
