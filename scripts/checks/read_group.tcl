# The whole group, flat: top and partition netlists linked through the hierarchy

source [file join [file dirname [info script]] inputs.tcl]
require_env {GROUP_LEFS GROUP_LIBS GROUP_TOP GROUP_TOP_NETLIST GROUP_TOP_SPEF
             GROUP_PART GROUP_PART_NETLIST GROUP_PART_SPEF GROUP_SDC REPORTS}
require_files [list {*}$::env(GROUP_LEFS) {*}$::env(GROUP_LIBS) $::env(GROUP_TOP_NETLIST) $::env(GROUP_TOP_SPEF) \
    $::env(GROUP_PART_NETLIST) $::env(GROUP_PART_SPEF) $::env(GROUP_SDC)]
file mkdir $::env(REPORTS)

# Libraries of one corner
# The LEFs are read so that the SDC's mean clock arrival can tell the macros from the
# registers; nothing is placed.
foreach lef $::env(GROUP_LEFS) {
    read_lef [input_file $lef]
}
foreach lib $::env(GROUP_LIBS) {
    read_liberty [input_file $lib]
}

# Netlists
read_verilog [input_file $::env(GROUP_PART_NETLIST)]
read_verilog [input_file $::env(GROUP_TOP_NETLIST)]
link_design -hier $::env(GROUP_TOP)

# Partition copies
# Linking gives every copy after the first a module of its own (ccu_part_u_part1).
set part_instances {}
foreach child [[[ord::get_db_block] getTopModule] getChildren] {
    set module [[$child getMaster] getName]
    if {$module eq $::env(GROUP_PART) || $module eq "$::env(GROUP_PART)_[$child getName]"} {
        lappend part_instances [$child getName]
    }
}
set part_instances [lsort -dictionary $part_instances]
if {[info exists ::env(GROUP_PART_COUNT)] && [llength $part_instances] != $::env(GROUP_PART_COUNT)} {
    error "found [llength $part_instances] copies of $::env(GROUP_PART), expected $::env(GROUP_PART_COUNT)"
}
if {![llength $part_instances]} {
    error "$::env(GROUP_TOP) holds no copy of $::env(GROUP_PART)"
}
puts "copies of $::env(GROUP_PART): $part_instances"

# Parasitics
# The top's file goes first, then one copy of the partition's file for each instance.
read_spef [input_file $::env(GROUP_TOP_SPEF)]
foreach instance $part_instances {
    read_spef -path $instance [input_file $::env(GROUP_PART_SPEF)]
}

# Constraints of the top, on the built trees
set ::clock_tree_built 1
read_sdc [input_file $::env(GROUP_SDC)]
set_propagated_clock [all_clocks]

# The SDC sets the port loads after the parasitics were read, and the timer uses
# such a load only once the file is read again.
read_spef [input_file $::env(GROUP_TOP_SPEF)]

source [file join [file dirname [info script]] annotation.tcl]
