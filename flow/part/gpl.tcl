# Global placement, timing-driven at the real clock

source [file join [file dirname [info script]] load.tcl]

# Ports first float along their edges, then settle where their cells went
global_placement -skip_io -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Spares
# They join no scan chain, since the stitching takes only scan flops.
source [file join [file dirname [info script]] .. common spares.tcl]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/6_gpl_ends.rpt

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
