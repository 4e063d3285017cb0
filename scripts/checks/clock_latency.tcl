# Clock latency of a register's clock pin, shared by the clock checks and the flat
# session's port reference

# A pin's latency is the middle of its early and late arrival, so the derates cancel.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock tree path of a timing view's clock pin, at the slew that the pin sees
# The tables depend on the input slew alone, and are read between their points. With
# both sides the result is their middle, as for a register's latency.
proc view_tree_path {path pin_name pin {sides {min max}}} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "$path has no pin $pin_name"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set found {}
    foreach side $sides {
        set at [string first "timing_type : ${side}_clock_tree_path;" $block]
        if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $block $at end] \
                -> template values]} {
            error "$path gives $pin_name no ${side}_clock_tree_path"
        }
        set values [split [string map {" " ""} $values] ,]
        if {$template eq "scalar"} {
            lappend found [lindex $values 0]
            continue
        }
        set pattern {lu_table_template\(NAME\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}
        if {![regexp [string map [list NAME $template] $pattern] $text -> points]} {
            error "$path: template $template is not a table of input slew"
        }
        set points [split [string map {" " ""} $points] ,]
        set slew [get_property $pin slew_${side}_rise]
        set index 0
        while {$index < [llength $points] - 2 && $slew > [lindex $points [expr {$index + 1}]]} {
            incr index
        }
        lassign [lrange $points $index [expr {$index + 1}]] x0 x1
        lassign [lrange $values $index [expr {$index + 1}]] y0 y1
        lappend found [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }
    return [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
}
