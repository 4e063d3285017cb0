# Hand-off views of a routed level: one corner's timing model and parasitics, or the abstract and netlists

set design $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set routed [expr {$::env(VIEW_STAGE) eq "routed"}]
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# Abstract and netlists
# They do not depend on the corner, so they are written in a session of their own.
# The second netlist leaves out taps and fill.
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      dict set physical_only [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical_only] $view_dir/${design}_logic.v
  exit
}

# Constraints
# The level above drives the ports itself, so the view is timed without the drive
# cell, which would otherwise be counted into every arc.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set view_sdc $view_dir/${design}_$corner.sdc
set sink [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

# The port budgets of a routed level count from its built tree.
set ::clock_tree_built $routed
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Wires
# The platform has one set of extraction rules, so the corners differ in their cells
# and not in their wires.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/${design}_$corner.spef
  read_spef $view_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
