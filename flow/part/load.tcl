# Open a saved stage with its libraries, constraints and wire values

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
