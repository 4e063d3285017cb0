# Inputs named by the environment

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            error "$name is not set"
        }
    }
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing input: $path"
    }
    return $path
}

# Every missing file is named at once, so that one absent input does not hide another.
proc require_files {paths} {
    set missing {}
    foreach path $paths {
        if {![file isfile $path] || [file size $path] == 0} {
            lappend missing $path
        }
    }
    if {[llength $missing]} {
        error "missing input: [join $missing {, }]"
    }
}

# Liberty files of one corner
# A file named for another corner (asap7sc7p5t_AO_RVT_FF_...) stops the check, so that a
# session never mixes corners. Files without a corner in their name, such as the macros'
# typical views, are taken at every corner.
proc require_corner {corner paths} {
    if {$corner ni {SS TT FF}} {
        error "the corner is $corner, not SS, TT or FF"
    }
    set named 0
    foreach path $paths {
        if {[regexp {_(SS|TT|FF)[_.]} [file tail $path] -> found]} {
            if {$found ne $corner} {
                error "$path is a $found library, read in a $corner session"
            }
            incr named
        }
    }
    if {!$named} {
        error "none of the [llength $paths] Liberty files is named for $corner"
    }
}

# Margins of sign-off, set again over the SDC's, so that the figures never rest on what
# a constraint file happens to hold: uncertainty as {hold setup} in ps, the on-chip
# variation, and the macros whose views are typical only, which take it twice
proc set_signoff_margins {uncertainty variation {typical_only {}}} {
    lassign $uncertainty hold_uncertainty setup_uncertainty
    set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
    set_timing_derate -early [expr {1.0 - $variation}]
    set_timing_derate -late [expr {1.0 + $variation}]
    foreach macro $typical_only {
        set cells [get_lib_cells -quiet */$macro]
        if {![llength $cells]} {
            error "no Liberty cell $macro for its macro derate"
        }
        set_timing_derate -cell_delay -early [expr {1.0 - 2 * $variation}] $cells
        set_timing_derate -cell_delay -late [expr {1.0 + 2 * $variation}] $cells
    }
}
