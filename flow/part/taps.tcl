# Well taps and end caps

source [file join [file dirname [info script]] load.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Tap reach
# Every row piece must hold a tap, and no site may lie further than the tap distance
# from one in its own row or in a row that shares its well.
set dbu [$block getDbUnitsPerMicron]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set farthest 0
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set near {}
    foreach other [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
        if {[dict exists $taps_by_row $other]} {
            lappend near {*}[dict get $taps_by_row $other]
        }
    }
    if {![dict exists $taps_by_row $y]} {
        incr bare
        continue
    }
    set near [lsort -integer $near]
    set points [list [$box xMin] [$box xMax]]
    foreach left [lrange $near 0 end-1] right [lrange $near 1 end] {
        lappend points [expr {($left + $right) / 2}]
    }
    foreach x $points {
        set gap [tcl::mathfunc::min {*}[lmap tap $near {expr {abs($x - $tap)}}]]
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            set farthest [expr {max($farthest, $gap)}]
        }
    }
}
set farthest_um [expr {$farthest / double($dbu)}]
puts [format "taps: %d rows, %d without a tap, farthest site %.2f um from a tap" \
    [llength [$block getRows]] $bare $farthest_um]
if {$bare || $farthest_um > $tap_distance} {
    error "tap reach fails"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
