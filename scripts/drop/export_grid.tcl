# Supply wiring of a routed level, written as tables for the drop check

source [file join [file dirname [info script]] .. checks inputs.tcl]

require_env {DROP_DEF DROP_LEFS DROP_LIB DROP_RC DROP_GRID_DIR}
require_files [concat [list $::env(DROP_DEF) $::env(DROP_LIB) $::env(DROP_RC)] $::env(DROP_LEFS)]

foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
# One library sets the command units, which the kit's resistance script needs.
read_liberty $::env(DROP_LIB)
read_def $::env(DROP_DEF)
source $::env(DROP_RC)

# What-if grid
# A grid script given in DROP_PDN replaces the layout's own supply wiring.
if {[info exists ::env(DROP_PDN)] && $::env(DROP_PDN) ne ""} {
  require_files [list $::env(DROP_PDN)]
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(DROP_PDN)
}

source [file join [file dirname [info script]] grid_tables.tcl]
