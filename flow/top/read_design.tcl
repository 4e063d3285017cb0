# Libraries, constraints and layers for a stage that starts from a saved database

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(PART_LIB)
read_db $::env(STAGE_IN)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Signals stay on M7 and below, under the power-only M8 and M9
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
