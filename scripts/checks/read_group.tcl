# The whole group, flat: top and partition netlists linked through the hierarchy

source [file join [file dirname [info script]] inputs.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]
require_env {GROUP_LEFS GROUP_LIBS GROUP_TOP GROUP_TOP_NETLIST GROUP_TOP_SPEF
             GROUP_PART GROUP_PART_NETLIST GROUP_PART_SPEF GROUP_PART_SDC GROUP_SDC CHECK_CORNER REPORTS}
require_files [list {*}$::env(GROUP_LEFS) {*}$::env(GROUP_LIBS) $::env(GROUP_TOP_NETLIST) $::env(GROUP_TOP_SPEF) \
    $::env(GROUP_PART_NETLIST) $::env(GROUP_PART_SPEF) $::env(GROUP_PART_SDC) $::env(GROUP_SDC)]
require_corner $::env(CHECK_CORNER) $::env(GROUP_LIBS)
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

# Exceptions of the partition
# No path of the top crosses between clk_core and clk_ring, so the top's SDC bounds
# none, while flat the partitions' own crossings are part of the design. The
# exceptions are read from the partition's SDC of the same mode and set again on
# every copy, so that the flat session follows that file. Each exception is evaluated
# in an interpreter that knows the exception commands and the object queries and
# nothing else, so a line that this reader cannot follow stops the check.
proc part_objects {query args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "only a list of names can follow $query"
    }
    return [list $query [lindex $args 0]]
}

proc part_exception {command args} {
    set exception [dict create command $command value {} flags {} from {} to {} through {}]
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency {
                dict lappend exception flags $word
            }
            -from - -to - -through {
                set key [string range $word 1 end]
                if {![llength $args]} {
                    error "$word has no objects"
                }
                set args [lassign $args objects]
                if {[llength $objects] != 2 || [lindex $objects 0] ni {get_clocks get_ports get_pins get_cells}} {
                    error "$word is not followed by an object query"
                }
                if {$key ne "through" && [llength [dict get $exception $key]]} {
                    error "$word is given twice"
                }
                dict lappend exception $key $objects
            }
            default {
                if {$command eq "set_false_path" || [dict get $exception value] ne "" || ![string is double -strict $word]} {
                    error "unexpected $word"
                }
                dict set exception value $word
            }
        }
    }
    if {$command ne "set_false_path" && [dict get $exception value] eq ""} {
        error "$command has no value"
    }
    lappend ::part_exceptions $exception
}

set part_sdc $::env(GROUP_PART_SDC)
set stream [open $part_sdc]
set part_sdc_lines [split [read $stream] "\n"]
close $stream

set sdc_reader [interp create -safe]
foreach name [$sdc_reader eval {info commands}] {
    $sdc_reader hide $name
}
foreach query {get_clocks get_ports get_pins get_cells} {
    $sdc_reader alias $query part_objects $query
}
foreach name {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $sdc_reader alias $name part_exception $name
}

# Clock groups and disabled arcs cannot be set on one copy, so the reader knows no
# such command and fails on them.
set part_exceptions {}
set part_exception_lines {}
set sdc_command ""
set line_number 0
foreach sdc_line $part_sdc_lines {
    incr line_number
    if {$sdc_command eq ""} {
        set first_line $line_number
    }
    append sdc_command $sdc_line "\n"
    if {![info complete $sdc_command]} {
        continue
    }
    set sdc_text [string trim [regsub -all {\s*\\\n\s*} $sdc_command " "]]
    set sdc_command ""
    if {[string index $sdc_text 0] eq "#"
        || ![regexp {\m(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups|set_disable_timing)\M} $sdc_text]} {
        continue
    }
    set known [llength $part_exceptions]
    if {[catch {$sdc_reader eval $sdc_text} message]} {
        error "line $first_line of $part_sdc cannot be read ($message): $sdc_text"
    }
    foreach exception [lrange $part_exceptions $known end] {
        lappend part_exception_lines [list $first_line $sdc_text]
    }
}
if {[string trim $sdc_command] ne ""} {
    error "$part_sdc ends inside the command of line $first_line"
}
interp delete $sdc_reader
if {![llength $part_exceptions]} {
    puts "no path exceptions in $part_sdc"
}

# Registers of every copy on each clock
set copy_registers [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        if {[regexp {^([^/]+)/} [get_full_name $cell] -> instance] && $instance in $part_instances} {
            dict lappend copy_registers [list $instance [get_name $clock]] $cell
        }
    }
}

# The partition's objects in one copy: a clock stays a clock unless the copy's
# registers on it are asked for.
proc copy_objects {instance query names {registers 0}} {
    set found {}
    foreach name $names {
        switch -- $query {
            get_clocks {
                set objects [get_clocks -quiet $name]
                if {![llength $objects]} {
                    error "the partition's clock $name is not defined in the group"
                }
                if {$registers} {
                    set key [list $instance $name]
                    set objects [expr {[dict exists $::copy_registers $key] ? [dict get $::copy_registers $key] : {}}]
                }
            }
            get_pins - get_cells {
                set objects [$query -quiet $instance/$name]
            }
            default {
                error "$query cannot be set on one copy"
            }
        }
        if {![llength $objects]} {
            error "$query $name finds nothing in $instance"
        }
        lappend found {*}$objects
    }
    return $found
}

# An exception between two clocks is set twice on each copy: to the copy's registers
# on the capturing clock, and from its registers on the launching clock. A path
# between the clocks is then bounded where it starts or ends inside a copy, as the
# partition's own sign-off bounds it, and a path of the top alone is not.
foreach exception $part_exceptions where $part_exception_lines {
    lassign $where first_line sdc_text
    set command [dict get $exception command]
    set value [dict get $exception value]
    set flags [dict get $exception flags]
    lassign [lindex [dict get $exception from] 0] from_query from_names
    lassign [lindex [dict get $exception to] 0] to_query to_names
    set queries [list $from_query $to_query]
    foreach through [dict get $exception through] {
        lappend queries [lindex $through 0]
    }
    if {"get_ports" in $queries} {
        puts "partition exception at line $first_line, left to the top's constraints: $sdc_text"
        continue
    }
    if {$from_query eq "" || $to_query eq ""} {
        error "line $first_line of $part_sdc gives no -from or no -to, which a copy needs: $sdc_text"
    }
    foreach instance $part_instances {
        set failed [catch {
            set throughs {}
            foreach through [dict get $exception through] {
                lappend throughs -through [copy_objects $instance {*}$through]
            }
            if {$from_query eq "get_clocks" && $to_query eq "get_clocks" && ![llength $throughs]} {
                $command {*}$flags -from [copy_objects $instance get_clocks $from_names] \
                    -to [copy_objects $instance get_clocks $to_names 1] {*}$value
                $command {*}$flags -from [copy_objects $instance get_clocks $from_names 1] \
                    -to [copy_objects $instance get_clocks $to_names] {*}$value
            } else {
                $command {*}$flags -from [copy_objects $instance $from_query $from_names] {*}$throughs \
                    -to [copy_objects $instance $to_query $to_names] {*}$value
            }
        } message]
        if {$failed} {
            error "line $first_line of $part_sdc cannot be set on $instance ($message): $sdc_text"
        }
    }
    puts "partition exception at line $first_line, set on [llength $part_instances] copies: $sdc_text"
}

# The SDC sets the port loads after the parasitics were read, and the timer uses
# such a load only once the file is read again.
read_spef [input_file $::env(GROUP_TOP_SPEF)]

source [file join [file dirname [info script]] annotation.tcl]
