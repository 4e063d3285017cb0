# Placed partition: constraints, macros, supplies, scan chains and threshold mix

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_root.tcl]

set faults {}

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
# Each object query written in a constraint file itself must find something; queries
# made inside procedures that the file calls are left alone. The shift constraints are read last,
# after the functional ones have been checked for unconstrained endpoints.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args && [info level] == 1} {
            lappend ::faults "$::reading: QUERY $args matches nothing"
        }
        return $found
    }]
}
set reading $::env(FLOW_SDC)
read_sdc $reading

# Unconstrained endpoints, in the functional mode
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
}
set setup_file [open $::env(REPORTS)/check_setup.rpt w]
puts $setup_file $setup_report
close $setup_file
foreach line [split $setup_report \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "constraints: [string trim $line]"
    }
}

set reading $::env(FLOW_SDC_SHIFT)
read_sdc $reading
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}

# Macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 9} {
    lappend faults "expected 9 macros, found [llength $macros]"
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend faults "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend faults "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

# Scan chains
# Each chain runs from its scan input to its scan output in one clock domain and does
# not end on a synchronizer's first stage; together they hold every flop.
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        lappend faults "flop [$inst getName] has no scan"
    }
}
# Buffers and inverter pairs that repair put on a chain are passed through.
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

set chained 0
for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
    set domain [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""
    set length 0
    while {$net ne "NULL"} {
        set next {}
        foreach reached [buffered_nets $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set next [lindex $next 0]
        if {[clock_root [$next findITerm CLK]] ne $domain} {
            lappend faults "chain $chain leaves $domain at [$next getName]"
            break
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$last eq "" || $out ni [buffered_nets [[$last findITerm QN] getNet]]} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[regexp {\.meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "scan chain $chain ($domain): $length flops"
    incr chained $length
}
if {$chained != $flop_count} {
    lappend faults "chains hold $chained of $flop_count scan flops"
}

# Threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100 * $share}]]
if {$share > $max_slvt_share} {
    lappend faults [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
}

foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the placed partition"
}
puts "placed partition checks pass"
