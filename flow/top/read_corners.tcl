# Open a saved stage at the slow and the fast corner, each with its partition view

source [file join [file dirname [info script]] settings.tcl]

# A stage that sets ::typical_corner before it sources this file (the ECO) opens the
# typical corner as well, at which sign-off also judges hold.
if {[info exists ::typical_corner] && $::typical_corner} {
  define_corners slow typ fast
  foreach lib $::env(LIB_FILES_TYP) {
    read_liberty -corner typ $lib
  }
  read_liberty -corner typ $::env(PART_LIB_TYP)
} else {
  define_corners slow fast
}
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(PART_LIB)
foreach lib $::env(LIB_FILES_FAST) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(PART_LIB_FAST)
read_db $::env(STAGE_IN)
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# Settings and steps of the place-and-route tool's own, kept with its make rules
source $::env(TOOL_STEPS)
tool_settings

set block [ord::get_db_block]
