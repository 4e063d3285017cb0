# Flat timing of the group at one corner in one mode

source [file join [file dirname [info script]] read_group.tcl]

# Margins of sign-off
require_env {GROUP_UNCERTAINTY GROUP_OCV}
set_signoff_margins $::env(GROUP_UNCERTAINTY) $::env(GROUP_OCV) \
    [expr {[info exists ::env(GROUP_TYPICAL_ONLY)] ? $::env(GROUP_TYPICAL_ONLY) : {}}]

set check $::env(CHECK_NAME)
set corner $::env(CHECK_CORNER)
set faults {}
if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0]"
}

# Constraints across the hierarchy
# A partition register without a clock, or an endpoint that nothing constrains, would
# drop paths from the figures below without a sign. Nets without parasitics are
# counted above.
with_output_to_variable setup_text {
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops
}
set stream [open [file join $::env(REPORTS) $check.constraints.rpt] w]
puts $stream $setup_text
close $stream
foreach line [split $setup_text "\n"] {
    if {[regexp -nocase {warning|error} $line] && ![string match *STA-3366* $line]} {
        lappend faults "constraints: [string trim $line]"
    }
}

# Partition edges
set part_cells [get_cells $part_instances]
set into_parts [get_pins -of_objects $part_cells -filter "direction == input"]
set out_of_parts [get_pins -of_objects $part_cells -filter "direction == output"]
if {![llength $into_parts] || ![llength $out_of_parts]} {
    error "the partition copies show no input or no output pins"
}

# Figures
# Setup and hold are both judged at every corner.
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc failing_ends {delay args} {
    return [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 {*}$args]]
}

set figures [dict create]
foreach {side delay} {setup max hold min} {
    dict set figures ${side}_wns [worst $delay]
    dict set figures ${side}_into [worst $delay -through $into_parts]
    dict set figures ${side}_out_of [worst $delay -through $out_of_parts]
    dict set figures ${side}_failing [failing_ends $delay]
}
dict set figures setup_tns [sta::total_negative_slack -max]
dict set figures hold_tns [sta::total_negative_slack -min]

foreach side {setup hold} {
    foreach key {wns into out_of} {
        if {[dict get $figures ${side}_$key] eq ""} {
            error "no $side path found ($key)"
        }
    }
}

# Reports
set fields {slew capacitance fanout}
foreach {side delay} {setup max hold min} {
    set report [file join $::env(REPORTS) $check.$side.rpt]
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields $fields \
        -digits 1 > $report
    puts $report
    foreach {title pins} [list "into the partitions" $into_parts "out of the partitions" $out_of_parts] {
        set stream [open $report a]
        puts $stream "\n==== $side paths $title\n"
        close $stream
        report_checks -path_delay $delay -through $pins -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -fields $fields -digits 1 >> $report
    }
    set ends [file join $::env(REPORTS) $check.$side.ends.rpt]
    report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end \
        -digits 1 > $ends
}

# Verdict
proc figure {figures key} {
    set value [dict get $figures $key]
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

set summary [file join $::env(REPORTS) $check.txt]
set stream [open $summary w]
puts $stream [format "%-16s %s" corner $corner]
foreach key [dict keys $figures] {
    puts $stream [format "%-16s %s" $key [figure $figures $key]]
}
puts $stream [format "%-16s %d" unannotated [llength $unannotated]]
close $stream

foreach side {setup hold} {
    if {[dict get $figures ${side}_wns] < 0} {
        lappend faults "$side at $corner: WNS [figure $figures ${side}_wns] ps over [dict get $figures ${side}_failing]\
            endpoints (into the partitions [figure $figures ${side}_into], out of them [figure $figures ${side}_out_of])"
    }
}
foreach side {setup hold} {
    puts "$check $side at $corner: WNS [figure $figures ${side}_wns] TNS [figure $figures ${side}_tns] ps,\
        [dict get $figures ${side}_failing] failing endpoints; into the partitions [figure $figures ${side}_into],\
        out of them [figure $figures ${side}_out_of]"
}
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "$check: [llength $faults] faults at $corner"
}
puts "$check passes at $corner"
