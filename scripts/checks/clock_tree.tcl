# Insertion delay and skew of each clock tree at one corner, against the offsets that the budgets assume

source [file join [file dirname [info script]] inputs.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]
require_env {CLOCK_LEVEL CHECK_NAME CHECK_CORNER}
set level $::env(CLOCK_LEVEL)
set check $::env(CHECK_NAME)
set corner $::env(CHECK_CORNER)

# Design
if {$level eq "group"} {
    source [file join [file dirname [info script]] read_group.tcl]
} elseif {$level in {part top}} {
    require_env {CLOCK_LEFS CLOCK_LIBS CLOCK_TOP CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC REPORTS}
    require_files [list {*}$::env(CLOCK_LEFS) {*}$::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) \
        $::env(CLOCK_SDC)]
    require_corner $corner $::env(CLOCK_LIBS)
    if {$level eq "top"} {
        require_env {CLOCK_PART_VIEW_LIB}
        if {$::env(CLOCK_PART_VIEW_LIB) ni $::env(CLOCK_LIBS)} {
            error "the partition view $::env(CLOCK_PART_VIEW_LIB) is not among the Liberty files read"
        }
        require_corner $corner [list $::env(CLOCK_PART_VIEW_LIB)]
    }
    file mkdir $::env(REPORTS)
    foreach lef $::env(CLOCK_LEFS) {
        read_lef [input_file $lef]
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty [input_file $lib]
    }
    read_verilog [input_file $::env(CLOCK_NETLIST)]
    link_design $::env(CLOCK_TOP)
    read_spef [input_file $::env(CLOCK_SPEF)]
    set ::clock_tree_built 1
    read_sdc [input_file $::env(CLOCK_SDC)]
    set_propagated_clock [all_clocks]

    # Read again so that the SDC's port loads are timed.
    read_spef $::env(CLOCK_SPEF)
    source [file join [file dirname [info script]] annotation.tcl]
} else {
    error "CLOCK_LEVEL is $level, not part, top or group"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}


# Latency of each clock pin
# Clock gates are no sinks. Memories and hardened partitions count apart from the
# registers, and at the top each partition's clock pin is a group of its own.
set part_module [expr {[info exists ::env(CLOCK_PART)] ? $::env(CLOCK_PART) : "ccu_part"}]
set latencies [dict create]
set several_clocks 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr several_clocks
        continue
    }
    set name [get_full_name $pin]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "registers"}]
    set group [expr {$level eq "part" ? "part" : "top"}]
    if {$level eq "top" && [get_property $cell ref_name] eq $part_module} {
        set kind "pin"
        set group [get_name $cell]
    }
    if {$level eq "group" && [regexp {^([^/]+)/} $name -> instance] && $instance in $part_instances} {
        set group $instance
    }
    dict lappend latencies [list [get_name $clocks] $kind $group] [latency $pin]
}
if {![dict size $latencies]} {
    error "no register has a clock"
}

# Table
set faults {}
if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0]"
}
if {$several_clocks} {
    lappend faults "$several_clocks clock pins see more than one clock"
}
set report [file join $::env(REPORTS) $check.txt]
set stream [open $report w]
puts $stream [format "%-10s %-6s %-10s %-8s %7s %8s %8s %8s %8s" clock corner sinks group count min mean max skew]
foreach key [lsort [dict keys $latencies]] {
    lassign $key clock kind group
    set values [dict get $latencies $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $stream [format "%-10s %-6s %-10s %-8s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind $group \
        [llength $values] $low [mean $values] $high [expr {$high - $low}]]
}
puts $stream ""

proc register_mean {latencies clock group} {
    if {![dict exists $latencies [list $clock registers $group]]} {
        error "$group has no $clock registers"
    }
    return [mean [dict get $latencies [list $clock registers $group]]]
}

# Root gate against the registers
# The enable path from the valid flops of the ungated branch to the root gate is
# budgeted with 390 ps between the gate's clock and the latest register clock, so
# the latest clk_core register of the partition is held to that. The bound is the
# SS budget's and is kept at the faster corners too.
set root_offset_limit 390.0
if {$level eq "part"} {
    require_env {CLOCK_ROOT_GATE}
    set gates [get_cells -quiet -hierarchical $::env(CLOCK_ROOT_GATE) -filter "is_clock_gate == true"]
    if {[llength $gates] != 1} {
        error "$::env(CLOCK_ROOT_GATE) matches [llength $gates] clock gates, not one"
    }
    if {![dict exists $latencies [list clk_core registers part]]} {
        error "part has no clk_core registers"
    }
    set gate_pin [get_pins -of_objects $gates -filter "is_clock == true && direction == input"]
    set gate_latency [latency [lindex $gate_pin 0]]
    set latest [tcl::mathfunc::max {*}[dict get $latencies [list clk_core registers part]]]
    set offset [expr {$latest - $gate_latency}]
    puts $stream [format "clk_core   %-6s root gate %s at %.1f ps, latest register %.1f ps later" \
        $corner [get_full_name $gates] $gate_latency $offset]
    if {$offset > $root_offset_limit} {
        lappend faults [format "clk_core at %s: the latest register is %.1f ps after the root gate, over %.0f" \
            $corner $offset $root_offset_limit]
    }
}

# Partitions against the top
# The partition's cluster budget leaves 30 ps between the top's clock reference (the
# mean arrival at its registers) and the partition's registers. Alone, the top sees
# each partition at its clock pin, and the partition's timing view gives the rest as
# its clock tree path, from the view of the session's corner.
set offset_limit 30.0
set offset_clock clk_core

if {$level in {top group}} {
    set reference [register_mean $latencies $offset_clock top]
    if {$level eq "top"} {
        set instances {}
        foreach key [dict keys $latencies] {
            lassign $key clock kind group
            if {$clock eq $offset_clock && $kind eq "pin"} {
                lappend instances $group
            }
        }
        set instances [lsort -dictionary $instances]
    } else {
        set instances $part_instances
    }
    if {![llength $instances]} {
        error "no partition clock pin sees $offset_clock"
    }
    foreach instance $instances {
        if {$level eq "top"} {
            set arrival [mean [dict get $latencies [list $offset_clock pin $instance]]]
            set inside [view_tree_path [input_file $::env(CLOCK_PART_VIEW_LIB)] $offset_clock [get_pins $instance/$offset_clock]]
            set offset [expr {$arrival + $inside - $reference}]
            puts $stream [format "%-10s %-6s %-8s pin at %.1f ps, the view's clock tree path %.1f ps" \
                $offset_clock $corner $instance $arrival $inside]
        } else {
            set offset [expr {[register_mean $latencies $offset_clock $instance] - $reference}]
        }
        puts $stream [format "%-10s %-6s offset of %-8s %+7.1f ps against the top's mean %.1f ps" \
            $offset_clock $corner $instance $offset $reference]
        if {abs($offset) > $offset_limit} {
            lappend faults [format "%s at %s: %s registers sit %+.1f ps from the top's mean, over %.0f" \
                $offset_clock $corner $instance $offset $offset_limit]
        }
    }

    # The trunk's root, where the top's branch leaves the partitions' trunk
    # Reported, not judged: the delays from it to the top's registers and to each
    # partition's registers, set side by side over the corners, show how the two
    # sides scale. A layout without the designed trunk has no such cell, and gets
    # no line.
    set branch [get_cells -quiet clk_top_branch0]
    if {[llength $branch] == 1} {
        set branch_in [lindex [get_pins -of_objects $branch -filter "direction == input"] 0]
        puts $stream [format "%-10s %-6s trunk root at %.1f ps (%s)" \
            $offset_clock $corner [latency $branch_in] [get_full_name $branch_in]]
    }
}
close $stream

set stream [open $report]
puts [read $stream]
close $stream
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "$check: [llength $faults] faults at $corner"
}
puts "$check passes at $corner"
