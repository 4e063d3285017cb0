# Early abstract of the placed partition for the group top: LEF and slow-corner timing

foreach lib $::env(PART_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# The top drives the partition ports itself, so the view is timed without the drive cell.
set source [open $::env(PART_VIEW_SDC)]
set constraints [read $source]
close $source
set view_sdc $::env(ABSTRACT_DIR)/ccu_part_view.sdc
set sink [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ccu_part_slow -cell_name ccu_part $::env(ABSTRACT_DIR)/ccu_part_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ccu_part.lef
