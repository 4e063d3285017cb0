# The whole group, flat: top and partition netlists linked through the hierarchy

source [file join [file dirname [info script]] inputs.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]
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

# Port reference
# The top's port budgets count from the mean clock arrival at the top's own registers,
# as the top's sign-off sees them with the partitions as blocks. Read flat, the SDC's
# mean would take in every partition register as well, so for each clock the top
# register nearest the top's own mean is named, and the SDC is read again. Clock gates,
# macros and partition registers are left out; a pin's arrival is its latency as
# the clock checks take it.
proc group_port_reference {part_instances} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance] && $instance in $part_instances} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        dict lappend arrivals [get_name $clocks] [list $pin [latency $pin]]
    }
    set reference [dict create]
    dict for {clock entries} $arrivals {
        set total 0.0
        foreach entry $entries {
            set total [expr {$total + [lindex $entry 1]}]
        }
        set mean [expr {$total / [llength $entries]}]
        set best ""
        foreach entry $entries {
            lassign $entry pin arrival
            if {$best eq "" || abs($arrival - $mean) < $best_distance} {
                set best $pin
                set best_distance [expr {abs($arrival - $mean)}]
            }
        }
        dict set reference $clock [get_full_name $best]
        puts [format "port reference of %s: %s, %.1f ps from the mean %.1f ps of %d top registers" \
            $clock [get_full_name $best] $best_distance $mean [llength $entries]]
    }
    return $reference
}
set ::group_port_reference [group_port_reference $part_instances]
read_sdc [input_file $::env(GROUP_SDC)]
set_propagated_clock [all_clocks]

# Crossings inside the partitions
# No path of the top crosses between clk_core and clk_ring, so the top's SDC bounds
# none, while flat the partitions' own crossings are part of the design. They get
# the bounds that the partition's SDC gives them in both modes: one core period,
# ignoring clock latency, and no hold check.
if {[llength [get_clocks -quiet clk_core]] && [llength [get_clocks -quiet clk_ring]]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}

# The SDC sets the port loads after the parasitics were read, and the timer uses
# such a load only once the file is read again.
read_spef [input_file $::env(GROUP_TOP_SPEF)]

source [file join [file dirname [info script]] annotation.tcl]
