# Hold and delay cells that the flow put into the routed top, by path class and place, with its route and cell counts

source [file join [file dirname [info script]] inputs.tcl]
require_env {SHARE_TAP_CELLS SHARE_DELAY_CELLS SHARE_SCAN_INPUT SHARE_BIN SHARE_CTS_DEF SHARE_CTS_LOG SHARE_GRT_LOG
             SHARE_ECO_RECORD}
require_files [list $::env(SHARE_CTS_DEF) $::env(SHARE_CTS_LOG) $::env(SHARE_GRT_LOG) $::env(SHARE_ECO_RECORD)]
set ::share_design_only 1
source [file join [file dirname [info script]] clock_share.tcl]

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc add {table_name key value} {
    upvar $table_name table
    dict set table $key [expr {[count $table $key] + $value}]
}

# A stage's log without a count of its hold repair stops the count, since a changed
# message would otherwise read as no repair.
proc inserted_hold_buffers {path} {
    set counts [regexp -all -inline -line {Inserted (\d+) hold buffers} [read_text $path]]
    if {![llength $counts]} {
        error "$path reports no hold repair"
    }
    return [tcl::mathop::+ {*}[lmap {line count} $counts {set count}]]
}

# Cells of the repairs and the ECO
# Repair names its hold buffers hold<number>, at the clock tree stage as at global
# route, so the stage is told by the names that the clock tree stage's DEF holds
# already. The ECO names its delay cells eco_hold_<number> and lists them.
set cts_names [dict create]
set stream [open $::env(SHARE_CTS_DEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
        dict set cts_names $name 1
    }
}
close $stream

set eco_record [read_text $::env(SHARE_ECO_RECORD)]
if {![regexp -line {^changes: .* (\d+) added} $eco_record -> eco_added]} {
    error "$::env(SHARE_ECO_RECORD) has no line of changes"
}
set eco_names {}
set added [regexp -all -inline -line {^\s*added\s+(\S+)\s+\S+} $eco_record]
if {[llength $added] / 2 != $eco_added} {
    error "$::env(SHARE_ECO_RECORD) counts $eco_added added cells and lists [expr {[llength $added] / 2}]"
}
foreach {line name} $added {
    if {[string match eco_hold_* $name]} {
        lappend eco_names $name
    }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc cell_area {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        error "$name is not in the netlist"
    }
    set master [$instance getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::micron * $::micron)}]
}

set cells {}
foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {[regexp {^hold\d+$} $name]} {
        lappend cells [list $name [expr {[dict exists $cts_names $name] ? "cts" : "grt"}]]
    }
}
foreach name $eco_names {
    if {![llength [get_cells -quiet $name]]} {
        error "the ECO record lists $name, which the final netlist does not hold"
    }
    lappend cells [list $name eco]
}
if {![llength $cells]} {
    error "the netlist holds no hold or delay cell of the flow"
}

# Class and place of each cell
# A cell takes the class of the worst hold path through its output. The path is traced
# by the timer through logic as well as buffers, so a chain ends at registers, ports
# or partition pins.
set bin $::env(SHARE_BIN)
set stages {cts grt eco}
set classes [concat [dict keys $class_titles] untimed]
set by_class [dict create]
set by_bin [dict create]
set stage_area [dict create]
set cell_list [file join $::env(REPORTS) $check.cells.txt]
set list_stream [open $cell_list w]
puts $list_stream [format "%-24s %-22s %-5s %8s %8s %-10s %8s %s" cell master stage x y class slack "start -> end"]
foreach entry $cells {
    lassign $entry name stage
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set area [cell_area $name]
    lassign [location $name] x y
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path [find_timing_paths -path_delay min -through $output]
    if {[llength $path]} {
        set path_end [lindex $path 0]
        set class [path_class $path_end]
        set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
        set ends "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end endpoint]]"
        set scan [expr {[get_name [$path_end endpoint]] eq $::env(SHARE_SCAN_INPUT)}]
    } else {
        set class untimed
        set slack -
        set ends -
        set scan 0
    }
    foreach group [list $class all] {
        add by_class $group,scan $scan
        add by_class $group,$stage 1
        add by_class $group,cells 1
        add by_class $group,area $area
    }
    add stage_area $stage $area
    set low [expr {int(floor($x / $bin)) * $bin}]
    add by_bin $low,$class 1
    add by_bin $low,all 1
    puts $list_stream [format "%-24s %-22s %-5s %8.1f %8.1f %-10s %8s %s" $name $master $stage $x $y $class $slack $ends]
}
close $list_stream

# Delay cells under other names
# Repair also sizes port and repair buffers into the platform's delay cells.
set named [dict create]
foreach entry $cells {
    dict set named [lindex $entry 0] 1
}
set other_delay [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[dict exists $named $name]} {
        continue
    }
    foreach pattern $::env(SHARE_DELAY_CELLS) {
        if {[string match $pattern $master]} {
            if {![regexp {^([A-Za-z_]+?)_?\d+$} $name -> prefix]} {
                set prefix other
            }
            add other_delay $prefix,cells 1
            add other_delay all,cells 1
            add other_delay all,area [cell_area $name]
            break
        }
    }
}

# Global-route overflow before and after repair
# The first route ends with its congestion report, whose total counts the gcell edges
# over capacity. The incremental route after repair says what it was left with and
# then what it leaves.
set grt_text [read_text $::env(SHARE_GRT_LOG)]
set first_report [string first "GRT-0096\] Final congestion report" $grt_text]
if {$first_report < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
        [string range $grt_text $first_report end] -> overflow_before]} {
    error "$::env(SHARE_GRT_LOG) has no final congestion report of the first route"
}
set incremental [string last "GRT-0752\]" $grt_text]
if {$incremental < 0 || ![regexp {^GRT-0752\][^\n]*overflow of (\d+)} [string range $grt_text $incremental end] -> left]} {
    error "$::env(SHARE_GRT_LOG) has no incremental route after repair"
}
if {[regexp {GRT-9010\] (\d+) gcell edges exceed} [string range $grt_text $incremental end] -> overflow_after]} {
} elseif {$left == 0} {
    set overflow_after 0
} else {
    error "$::env(SHARE_GRT_LOG): the incremental route started from an overflow of $left and reports no end"
}

# Placed cells of the top, from the final DEF
set fill 0
set taps 0
set blocks 0
dict for {master total} $master_counts {
    if {$master eq $part_module} {
        incr blocks $total
        continue
    }
    foreach {kind patterns} [list fill $::env(SHARE_FILL_CELLS) taps $::env(SHARE_TAP_CELLS)] {
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                incr $kind $total
                break
            }
        }
    }
}
set components [tcl::mathop::+ {*}[dict values $master_counts]]
set logic [expr {$components - $fill - $taps - $blocks}]

# The top's clock buffers: buffers and inverters that drive a clock net
set clock_cells [dict create buffers 0 buffers_area 0.0 gates 0 gates_area 0.0]
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $part_module} {
        continue
    }
    set kind ""
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffers
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gates
    }
    if {$kind eq ""} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] == 1 && [sta::is_clock [lindex $output 0]]} {
        add clock_cells $kind 1
        add clock_cells ${kind}_area [cell_area [get_full_name $cell]]
    }
}

# Report
set report [file join $::env(REPORTS) $check.txt]
set stream [open $report w]
puts $stream "Hold and delay cells of $::env(SHARE_TOP), final layout, classed at $corner in $mode ($check)"
puts $stream ""
puts $stream [format "%-40s %8s %8s %10s" stage inserted final "area um2"]
set stage_titles {cts "hold repair at the clock tree stage" grt "hold repair at global route" eco "delay cells of the ECO"}
set logged [dict create cts [inserted_hold_buffers $::env(SHARE_CTS_LOG)] grt [inserted_hold_buffers $::env(SHARE_GRT_LOG)] \
    eco [llength $eco_names]]
foreach stage $stages {
    puts $stream [format "%-40s %8d %8d %10.1f" [dict get $stage_titles $stage] [dict get $logged $stage] \
        [count $by_class all,$stage] [count $stage_area $stage]]
}
puts $stream [format "%-40s %8d %8d %10.1f" all [tcl::mathop::+ {*}[dict values $logged]] [count $by_class all,cells] \
    [count $by_class all,area]]
puts $stream "Inserted counts come from the stages' logs, final ones from the netlist; the difference was removed by later repair."
puts $stream ""
puts $stream [format "%-44s %8s %10s %7s %7s %7s %7s" class cells "area um2" cts grt eco scan]
foreach class [concat $classes all] {
    set title [expr {$class in {all untimed} ? $class : "[dict get $class_titles $class] ($class)"}]
    if {$class eq "untimed"} {
        set title "on no timed hold path (untimed)"
    }
    puts $stream [format "%-44s %8d %10.1f %7d %7d %7d %7d" $title [count $by_class $class,cells] \
        [count $by_class $class,area] {*}[lmap stage $stages {count $by_class $class,$stage}] \
        [count $by_class $class,scan]]
}
puts $stream "Scan counts the cells whose worst hold path ends at a register's scan input ($::env(SHARE_SCAN_INPUT))."
puts $stream ""
puts $stream "By x, $bin um bins of the cell origin"
puts $stream [format "%-9s %7s %s" x cells [join [lmap class $classes {format %11s $class}] ""]]
set lows [lsort -integer -unique [lmap key [dict keys $by_bin] {lindex [split $key ,] 0}]]
foreach low $lows {
    puts $stream [format "%-9s %7d %s" "$low-[expr {$low + $bin}]" [count $by_bin $low,all] \
        [join [lmap class $classes {format %11d [count $by_bin $low,$class]}] ""]]
}
puts $stream ""
puts $stream [format "Cells of delay-cell masters (%s) under other names: %d, %.1f um2 (%s)" $::env(SHARE_DELAY_CELLS) \
    [count $other_delay all,cells] [count $other_delay all,area] \
    [join [lmap key [lsort [dict keys $other_delay *,cells]] {
        expr {[string match all,* $key] ? [continue] : "[lindex [split $key ,] 0] [dict get $other_delay $key]"}
    }] {, }]]
puts $stream ""
puts $stream "Global-route overflow: $overflow_before gcell edges before repair, $overflow_after after ($::env(SHARE_GRT_LOG))"
puts $stream ""
puts $stream [format "Placed cells of the top: %d without taps, fill and partitions; %d with them (%d taps, %d fill, %d partitions)" \
    $logic $components $taps $fill $blocks]
puts $stream [format "Clock buffers and inverters of the top: %d, %.1f um2; clock gates %d, %.1f um2" \
    [dict get $clock_cells buffers] [dict get $clock_cells buffers_area] [dict get $clock_cells gates] \
    [dict get $clock_cells gates_area]]
close $stream

set stream [open $report]
puts [read $stream]
close $stream
if {[llength $unannotated]} {
    puts "note: [llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0]"
}
puts "$check: measured"
