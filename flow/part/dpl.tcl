# Repair and detailed placement, then timing at the slow corner before the clock tree

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement
buffer_ports

# The test controls are constant in the functional mode, so their nets are only
# buffered when asked; scan_en must leave here with a tree.
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_loads [llength [$scan_enable getITerms]]
puts "scan_en drives $scan_loads pins"
if {$scan_loads > 64} {
    error "scan_en has no buffer tree"
}

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 50 -format end > $::env(REPORTS)/8_placed_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/8_placed_paths.rpt
report_design_area

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells $tap_cell $::env(STAGE_OUT).v
