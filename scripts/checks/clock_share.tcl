# Clock that the two ends of the worst hold paths share, by path class, on the routed top alone

source [file join [file dirname [info script]] inputs.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]
require_env {SHARE_CORNER SHARE_MODE SHARE_LEFS SHARE_LIBS SHARE_TOP SHARE_PART SHARE_NETLIST SHARE_SPEF
             SHARE_DEF SHARE_SDC SHARE_UNCERTAINTY SHARE_OCV SHARE_FILL_CELLS SHARE_NEAR CHECK_NAME REPORTS}
set check $::env(CHECK_NAME)
set corner $::env(SHARE_CORNER)
set mode $::env(SHARE_MODE)
set view_lib [expr {[info exists ::env(SHARE_PART_VIEW_LIB)] ? [string trim $::env(SHARE_PART_VIEW_LIB)] : ""}]
set inputs [list {*}$::env(SHARE_LEFS) {*}$::env(SHARE_LIBS) $::env(SHARE_NETLIST) $::env(SHARE_SPEF) \
    $::env(SHARE_DEF) $::env(SHARE_SDC)]
if {$view_lib ne ""} {
    lappend inputs $view_lib
}
require_files $inputs
require_corner $corner $::env(SHARE_LIBS)
file mkdir $::env(REPORTS)

# Top alone, each partition by its timing view
foreach lef $::env(SHARE_LEFS) {
    read_lef $lef
}
foreach lib $::env(SHARE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SHARE_NETLIST)
link_design $::env(SHARE_TOP)
read_spef $::env(SHARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHARE_SDC)
set_propagated_clock [all_clocks]

# Port budgets count from the register that the SDC names for each clock. It is asked
# again here, before the margins change, so that the port paths start from the same pin.
set reference_pins [dict create]
set source_pins [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    dict set source_pins [get_full_name $source] $source
    dict set reference_pins $name $source
    if {[llength [info commands at_mean_arrival]]} {
        set reference [at_mean_arrival $name]
        set at [lsearch -exact $reference -reference_pin]
        if {$at >= 0} {
            dict set reference_pins $name [lindex $reference [expr {$at + 1}]]
        }
    }
}

# Read again so that the SDC's port loads are timed.
read_spef $::env(SHARE_SPEF)
source [file join [file dirname [info script]] annotation.tcl]

# Margins of sign-off
set_signoff_margins $::env(SHARE_UNCERTAINTY) $::env(SHARE_OCV)

# Placement
# Only the DEF's components are read. Fill cells are counted by master and not kept.
proc read_components {path fill_patterns} {
    set stream [open $path]
    set units ""
    while {[gets $stream line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
            break
        }
    }
    if {$units eq "" || ![info exists declared]} {
        close $stream
        error "$path has no UNITS or no COMPONENTS section"
    }
    set ::placed [dict create]
    set ::master_counts [dict create]
    set total 0
    set text ""
    while {[gets $stream line] >= 0} {
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        append text $line " "
        if {[string first ";" $line] < 0} {
            continue
        }
        set component $text
        set text ""
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $component -> name master]} {
            close $stream
            error "$path: unparsed component: $component"
        }
        incr total
        dict incr ::master_counts $master
        set fill 0
        foreach pattern $fill_patterns {
            if {[string match $pattern $master]} {
                set fill 1
                break
            }
        }
        if {$fill} {
            continue
        }
        set name [string map {\\ {}} $name]
        if {[regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $component -> x y]} {
            dict set ::placed $name [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    close $stream
    if {$total != $declared} {
        error "$path declares $declared components and lists $total"
    }
}
read_components $::env(SHARE_DEF) $::env(SHARE_FILL_CELLS)

proc location {name} {
    if {![dict exists $::placed $name]} {
        error "$name has no placement in $::env(SHARE_DEF)"
    }
    return [dict get $::placed $name]
}

# Path classes
# The ring clock and the ports decide first, then the partition pins. A path between
# two top registers is short when they sit within SHARE_NEAR um of each other
# (Manhattan, between cell origins).
set part_module $::env(SHARE_PART)
set near $::env(SHARE_NEAR)
set ring_clocks [expr {[info exists ::env(SHARE_RING_CLOCKS)] ? $::env(SHARE_RING_CLOCKS) : ""}]
set class_titles [dict create \
    short "short spine paths and scan hops" \
    columns "spine paths between columns" \
    partition "between a partition and the spine" \
    cluster "cluster ports" \
    l2 "L2 ports" \
    ring "ring" \
    partitions "between partitions" \
    ports "other ports"]
set port_classes {cl* cluster l2s* l2 ring_* ring}

proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [expr {[get_property [$pin instance] ref_name] eq $::part_module ? "partition" : "register"}]
}

proc port_class {name} {
    foreach {pattern class} $::port_classes {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return ports
}

proc path_class {path_end} {
    foreach clock [list [$path_end startpoint_clock] [$path_end target_clk]] {
        if {[get_name $clock] in $::ring_clocks} {
            return ring
        }
    }
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    foreach pin [list $start $end] {
        if {[end_kind $pin] eq "port"} {
            return [port_class [get_full_name $pin]]
        }
    }
    set kinds [list [end_kind $start] [end_kind $end]]
    if {$kinds eq {partition partition}} {
        return partitions
    }
    if {"partition" in $kinds} {
        return partition
    }
    lassign [location [get_full_name [$start instance]]] x0 y0
    lassign [location [get_full_name [$end instance]]] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0) <= $::near ? "short" : "columns"}]
}

# Objects of the searches
set registers {}
set parts {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] eq $part_module} {
        lappend parts $cell
    } else {
        lappend registers $cell
    }
}
set gates [get_cells -quiet -hierarchical * -filter "is_clock_gate == true"]
set port_groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $source_pins $name]} {
        continue
    }
    dict lappend port_groups [list [port_class $name] [get_property $port direction]] $port
}
proc port_group {class direction} {
    set key [list $class $direction]
    return [expr {[dict exists $::port_groups $key] ? [dict get $::port_groups $key] : {}}]
}

# Each class is searched on its own, so that another class's worse paths to the same
# ends cannot hide it. Paths between top registers are searched ten to an end, since
# a short one may sit behind longer ones.
set between_registers [list -from $registers -to [concat $registers $gates] -endpoint_path_count 10 -group_path_count 20000]
set searches [dict create \
    short [list $between_registers] \
    columns [list $between_registers] \
    partition [list [list -from $parts -to [concat $registers $gates]] [list -from $registers -to $parts]] \
    cluster [list [list -from [port_group cluster input]] [list -to [port_group cluster output]]] \
    l2 [list [list -from [port_group l2 input]] [list -to [port_group l2 output]]] \
    ring [list [list -from [port_group ring input]] [list -to [port_group ring output]]] \
    partitions [list [list -from $parts -to $parts]] \
    ports [list [list -from [port_group ports input]] [list -to [port_group ports output]]]]
foreach clock $ring_clocks {
    dict lappend searches ring [list -from [get_clocks $clock]] [list -to [get_clocks $clock]]
}

# A search whose -from or -to is empty finds nothing of its class and is left out.
proc search_paths {arguments} {
    foreach key {-from -to} {
        set at [lsearch -exact $arguments $key]
        if {$at >= 0 && ![llength [lindex $arguments [expr {$at + 1}]]]} {
            return {}
        }
    }
    set counts [dict create -group_path_count 2000 -endpoint_path_count 1]
    foreach key {-group_path_count -endpoint_path_count} {
        set at [lsearch -exact $arguments $key]
        if {$at >= 0} {
            dict set counts $key [lindex $arguments [expr {$at + 1}]]
            set arguments [lreplace $arguments $at [expr {$at + 1}]]
        }
    }
    return [find_timing_paths -path_delay min -sort_by_slack -unique_paths_to_endpoint {*}$counts {*}$arguments]
}

# Clock path of a clock pin, from the clock's source port
# It is traced back through the tree's cells, one clock input each, and kept for the
# next path. An inverting cell would turn the edge, which the arrivals below do not
# follow, so one stops the check.
set clock_paths [dict create]
proc clock_path {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::clock_paths $name]} {
        return [dict get $::clock_paths $name]
    }
    if {[$pin is_top_level_port]} {
        set path [list $pin]
    } else {
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] == 1 && ![llength $ports]} {
            set driver [lindex $drivers 0]
            set cell [$driver instance]
            if {[get_property $cell is_inverter]} {
                error "the clock of $name passes the inverter [get_full_name $cell]"
            }
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] > 1} {
                set inputs [lmap input $inputs {expr {[sta::is_clock $input] ? $input : [continue]}}]
            }
            if {[llength $inputs] != 1} {
                error "[get_full_name $cell] on the clock of $name has [llength $inputs] clock inputs"
            }
            set path [concat [clock_path [lindex $inputs 0]] [list $driver $pin]]
        } elseif {![llength $drivers] && [llength $ports] == 1
                  && [dict exists $::source_pins [get_full_name [lindex $ports 0]]]} {
            set path [list [dict get $::source_pins [get_full_name [lindex $ports 0]]] $pin]
        } else {
            error "the clock net of $name has [llength $drivers] drivers and [llength $ports] input ports, none of them a clock's source"
        }
    }
    dict set ::clock_paths $name $path
    return $path
}

proc arrivals {pin} {
    if {[$pin is_top_level_port]} {
        return {0.0 0.0}
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [list $early $late]
}

# The partition's own tree under its clock pin, from its view
set view_paths [dict create]
proc view_path {pin sides} {
    set key [list [get_full_name $pin] $sides]
    if {![dict exists $::view_paths $key]} {
        if {$::view_lib eq ""} {
            error "[get_full_name $pin] is a partition clock pin, and no partition view is given"
        }
        dict set ::view_paths $key [view_tree_path $::view_lib [get_name $pin] $pin $sides]
    }
    return [dict get $::view_paths $key]
}

# Clock pin of a register or partition on the path's launching clock
proc launch_pin {path_end} {
    set start [$path_end startpoint]
    set clock [get_name [$path_end startpoint_clock]]
    if {[end_kind $start] eq "port"} {
        return [dict get $::reference_pins $clock]
    }
    foreach pin [get_pins -of_objects [$start instance] -filter "direction == input && is_clock == true"] {
        if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
            return $pin
        }
    }
    error "[get_full_name [$start instance]] has no clock pin on $clock"
}

# One path, read while its search stands
# Times are ps. A port's clock is its clock's reference pin, and a partition's its
# clock pin. Shared is the middle of the early and late arrival at the last pin that
# both clock paths pass, and each end's own delay is its clock pin's middle arrival
# less that. At a partition's clock pin the view's clock tree path is added to the
# end's own delay. The pessimism is what the derates add to the hold check over both
# clock paths, capture late and launch early, less the reconvergence credit that the
# timer gives. The data delay of a port's path counts from the port, without the
# external delay, and that of a partition's path from its registers.
proc path_record {path_end class} {
    set start [$path_end startpoint]
    set capture_path [$path_end target_clk_path]
    if {$capture_path eq "NULL"} {
        error "the hold check at [get_full_name [$path_end endpoint]] has no capturing clock"
    }
    set launch [launch_pin $path_end]
    set capture [$capture_path pin]
    set launch_tree [clock_path $launch]
    set capture_tree [clock_path $capture]
    set common ""
    foreach one $launch_tree other $capture_tree {
        if {$one eq "" || $other eq "" || [get_full_name $one] ne [get_full_name $other]} {
            break
        }
        set common $one
    }
    if {$common eq ""} {
        error "the clocks of [get_full_name $launch] and [get_full_name $capture] share no pin"
    }
    lassign [arrivals $common] common_early common_late
    lassign [arrivals $launch] launch_early launch_late
    lassign [arrivals $capture] capture_early capture_late
    set common_middle [expr {($common_early + $common_late) / 2.0}]
    set launch_middle [expr {($launch_early + $launch_late) / 2.0}]
    set capture_middle [expr {($capture_early + $capture_late) / 2.0}]
    set start_kind [end_kind $start]
    set view_launch 0.0
    set view_capture 0.0
    set view_early 0.0
    set view_late 0.0
    if {$start_kind eq "partition"} {
        set view_launch [view_path $launch {min max}]
        set view_early [view_path $launch min]
        set view_late [view_path $launch max]
    }
    if {[end_kind $capture] eq "partition"} {
        set view_capture [view_path $capture {min max}]
    }
    set data_start [expr {$launch_early + $view_early}]
    if {$start_kind eq "port"} {
        set data_start [expr {[[[$path_end path] start_path] arrival] * 1e12}]
    }
    set crpr [expr {abs([$path_end check_crpr]) * 1e12}]
    set spread [expr {($capture_late - $capture_middle) + ($launch_middle - $launch_early)}]
    return [dict create class $class slack [expr {[$path_end slack] * 1e12}] \
        start [get_full_name $start] start_kind $start_kind end [get_full_name [$path_end endpoint]] \
        launch [get_full_name $launch] capture [get_full_name $capture] common [get_full_name $common] \
        shared $common_middle \
        launch_alone [expr {$launch_middle - $common_middle + $view_launch}] \
        capture_alone [expr {$capture_middle - $common_middle + $view_capture}] \
        view [expr {$view_launch > 0 || $view_capture > 0}] \
        pessimism [expr {$spread - $crpr}] crpr $crpr crpr_common [expr {$common_late - $common_early}] \
        data_min [expr {[$path_end data_arrival_time] * 1e12 - $data_start}] \
        launch_late [expr {$launch_late + $view_late}] data_max ""]
}

# Objects of a recorded path's ends, for a search between them
proc start_object {record} {
    set name [dict get $record start]
    switch -- [dict get $record start_kind] {
        port {return [get_ports $name]}
        register {return [get_cells -of_objects [get_pins $name]]}
        default {return [get_pins $name]}
    }
}

proc end_object {record} {
    set pin [get_pins -quiet [dict get $record end]]
    return [expr {[llength $pin] ? $pin : [get_ports [dict get $record end]]}]
}

# Longest data path between the same ends, for the setup side of the budget
proc add_data_max {record} {
    set late_path [find_timing_paths -path_delay max -from [start_object $record] -to [end_object $record]]
    if {[llength $late_path]} {
        set path_end [lindex $late_path 0]
        set data_start [dict get $record launch_late]
        if {[dict get $record start_kind] eq "port"} {
            set data_start [expr {[[[$path_end path] start_path] arrival] * 1e12}]
        }
        dict set record data_max [expr {[$path_end data_arrival_time] * 1e12 - $data_start}]
    }
    return $record
}

proc own_clock {record} {
    return [expr {max([dict get $record launch_alone], [dict get $record capture_alone])}]
}

# Table columns, and whether the worst of each is its least or its most
set columns {slack min shared min launch_alone max capture_alone max pessimism max crpr min data_min min data_max max}

proc statistics {records} {
    set rows [dict create]
    foreach {column worst} $::columns {
        set values {}
        foreach record $records {
            set value [dict get $record $column]
            if {$value ne ""} {
                lappend values $value
            }
        }
        if {![llength $values]} {
            dict set rows worst $column ""
            dict set rows mean $column ""
            continue
        }
        dict set rows worst $column [tcl::mathfunc::$worst {*}$values]
        dict set rows mean $column [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $rows
}

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# The hold cell count sources this file for the design and the classes, and stops here.
if {[info exists ::share_design_only]} {
    return
}

# Worst hold ends of each class
require_env {SHARE_CLASSES SHARE_ENDS}
set end_count $::env(SHARE_ENDS)
set classes $::env(SHARE_CLASSES)
foreach class $classes {
    if {![dict exists $class_titles $class]} {
        error "SHARE_CLASSES names $class, which is no path class"
    }
}
set arguments_searched {}
set worst_by_end [dict create]
foreach class $classes {
    foreach arguments [dict get $searches $class] {
        if {$arguments in $arguments_searched} {
            continue
        }
        lappend arguments_searched $arguments
        foreach path_end [search_paths $arguments] {
            set found [path_class $path_end]
            if {$found ni $classes} {
                continue
            }
            set key [list $found [get_full_name [$path_end endpoint]]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $worst_by_end $key] || $slack < [dict get $worst_by_end $key slack]} {
                dict set worst_by_end $key [path_record $path_end $found]
            }
        }
    }
}
set measured [dict create]
dict for {key record} $worst_by_end {
    dict lappend measured [lindex $key 0] $record
}

# The worst hold ends of the design, whatever their class
set overall {}
set overall_classes [dict create]
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count $end_count -endpoint_path_count 1] {
    lappend overall [list [expr {[$path_end slack] * 1e12}] [path_class $path_end]]
}
foreach entry [lrange [lsort -real -index 0 $overall] 0 [expr {$end_count - 1}]] {
    dict incr overall_classes [lindex $entry 1]
}

# Reports
set faults {}
if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0]"
}
set report [file join $::env(REPORTS) $check.txt]
set listing [file join $::env(REPORTS) $check.paths.txt]
set paths_report [file join $::env(REPORTS) $check.rpt]
set stream [open $report w]
set list_stream [open $listing w]
close [open $paths_report w]
puts $stream "Shared clock of the $end_count worst hold ends of each class, $::env(SHARE_TOP) alone at $corner in $mode ($check, ps)"
puts $stream ""
set row_format "%-44s %4s %4s %-5s %7s %7s %7s %7s %7s %7s %7s %7s"
puts $stream [format $row_format class ends view row slack shared launch capture pessim crpr data_min data_max]
set list_format "%-10s %7s %7s %7s %7s %7s %7s %7s %7s %7s %s -> %s (common %s; %s, %s)%s"
puts $list_stream [format "%-10s %7s %7s %7s %7s %7s %7s %7s %7s %7s %s" class slack shared launch capture \
    pessim crpr crpr_cp data_min data_max "start -> end (common clock pin; launch and capture clock pins)"]
set short_worst ""
foreach class $classes {
    set title [dict get $class_titles $class]
    if {![dict exists $measured $class]} {
        lappend faults "no hold path of the class $title ($class) was found"
        puts $stream [format $row_format "$title ($class)" 0 "" "" "" "" "" "" "" "" "" ""]
        continue
    }
    set sorted [lmap pair [lsort -real -index 0 [lmap record [dict get $measured $class] \
        {list [dict get $record slack] $record}]] {lindex $pair 1}]
    set records [lmap record [lrange $sorted 0 [expr {$end_count - 1}]] {add_data_max $record}]
    foreach record $records {
        puts $list_stream [format $list_format $class \
            {*}[lmap column {slack shared launch_alone capture_alone pessimism crpr crpr_common data_min data_max} \
            {figure [dict get $record $column]}] [dict get $record start] [dict get $record end] \
            [dict get $record common] [dict get $record launch] [dict get $record capture] \
            [expr {[dict get $record view] ? " +view" : ""}]]
    }
    set views [llength [lsearch -all -exact [lmap record $records {dict get $record view}] 1]]
    set rows [statistics $records]
    puts $stream [format $row_format "$title ($class)" [llength $records] $views worst \
        {*}[lmap {column worst} $columns {figure [dict get $rows worst $column]}]]
    puts $stream [format $row_format "" "" "" mean {*}[lmap {column worst} $columns {figure [dict get $rows mean $column]}]]
    set gap [tcl::mathfunc::max {*}[lmap record $records \
        {expr {abs([dict get $record crpr] - [dict get $record crpr_common])}}]]
    set unshared [tcl::mathfunc::max {*}[lmap record $records {own_clock $record}]]
    set found [dict get $measured $class]
    set largest ""
    foreach record $found {
        if {$largest eq "" || [own_clock $record] > [lindex $largest 0]} {
            set largest [list [own_clock $record] [dict get $record start] [dict get $record end]]
        }
    }
    puts $stream [format "%-44s the largest own clock of an end is %.1f ps on these ends and %.1f ps on all %d found" \
        "" $unshared [lindex $largest 0] [llength $found]]
    puts $stream [format "%-44s the timer's CRPR is within %.1f ps of the spread at the common pin" "" $gap]
    if {$class eq "short"} {
        set short_worst [list {*}$largest [llength $found]]
    }

    # The class's worst path as the timer reports it
    set worst_record [lindex $records 0]
    set rpt [open $paths_report a]
    puts $rpt "==== $title ($class), worst hold path\n"
    close $rpt
    report_checks -path_delay min -from [start_object $worst_record] -to [end_object $worst_record] \
        -format full_clock_expanded -fields {fanout} -digits 1 >> $paths_report
}
puts $stream ""
set view_ranges [dict create]
dict for {key value} $view_paths {
    lassign $key pin sides
    if {$sides eq {min max}} {
        dict lappend view_ranges [lindex [split $pin /] end] $value
    }
}
dict for {pin values} $view_ranges {
    puts $stream [format "The clock tree path of %s, from %s, added at the pins of %d partitions: %.1f to %.1f ps" \
        $pin [file tail $view_lib] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $stream ""
puts $stream "The $end_count worst hold ends of the design, by class:\
    [join [lmap {class count} $overall_classes {format "%s %d" $class $count}] {, }]"
puts $stream ""
puts $stream "Columns: slack of the hold check; shared clock; each end's own clock (launch, capture); the\
    pessimism of the derates over both clock paths less the timer's reconvergence credit (pessim); that\
    credit (crpr); the data path's delay, early on the hold path (data_min) and late on the longest path\
    between the same ends (data_max). Worst is the least slack, shared clock, credit and data_min, and the\
    most of the others. The view column counts the paths with an end at a partition's clock pin: that end's\
    own clock includes the clock tree path of the partition's view. Data delays count from a port without\
    its external delay, and from a partition's registers. The pessimism counts the top's clock paths alone."
close $stream
close $list_stream

set stream [open $report]
puts [read $stream]
close $stream

# Target on short paths
# The larger of the two ends' own clock is judged, on every short path that the search
# found, one to an end, and not only on the worst ends of the table.
if {[info exists ::env(SHARE_LIMIT)] && [string trim $::env(SHARE_LIMIT)] ne ""} {
    set limit $::env(SHARE_LIMIT)
    if {$short_worst eq ""} {
        lappend faults "no short path was measured, so the unshared clock cannot be judged"
    } else {
        lassign $short_worst own from to ends
        set verdict [expr {$own <= $limit ? "PASS" : "FAIL"}]
        puts [format "%s %s: unshared clock on short spine paths at %s up to %.1f ps over %d ends (%s -> %s), target %.0f ps" \
            $verdict $check $corner $own $ends $from $to $limit]
        if {$verdict eq "FAIL"} {
            lappend faults [format "short spine paths: %.1f ps of unshared clock, over %.0f ps" $own $limit]
        }
    }
} else {
    puts "$check: measured only, not judged at $corner"
}
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "$check: [llength $faults] faults"
}
puts "$check passes"
