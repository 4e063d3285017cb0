# Open a saved stage at the slow and the fast corner, for the stages from the clock tree on

source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers

set block [ord::get_db_block]
