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
