# Spare gates on a regular grid over the standard-cell rows, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count
# The share is taken of the logic cells that global placement left, without taps,
# end caps and ties.
set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr logic_cells
    }
}
set group_gates 0
set group_width 0
foreach entry $spare_group {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
    }
    incr group_gates $count
    incr group_width [expr {$count * [$master getWidth]}]
}
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    error "tie cell $spare_tie_cell is not in the libraries"
}
incr group_width [$tie_master getWidth]
set groups [expr {max(1, round($spare_share * $logic_cells / $group_gates))}]

# Rows and keep-outs
# Macros and partitions are kept out with their halo, and placement blockages and
# fixed cells (taps and end caps) by their own boxes.
set halo [expr {round($spare_macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Port buffers and edge registers crowd the core's edges, so a band along them stays free.
set core [$block getCoreArea]
set edge [expr {round($spare_edge_keepout * $dbu)}]
if {$edge > 0} {
    lappend keepouts [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]] \
        [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]] \
        [list [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax]] \
        [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {![llength $rows]} {
    error "the block has no rows for spare cells"
}

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# A group's place in the row piece under a grid point: the free start nearest to the
# point on the row's site grid, within the reach, or nothing.
proc group_place {x y rows taken keepouts width reach} {
    foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1 orient site
        if {$y < $row_y0 || $y >= $row_y1 || $x < $row_x0 || $x >= $row_x1} {
            continue
        }
        set used [expr {[dict exists $taken $row_y0] ? [dict get $taken $row_y0] : {}}]
        set start [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set end [expr {$candidate + $width}]
                if {$candidate < $row_x0 || $end > $row_x1} {
                    continue
                }
                set free 1
                foreach span $used {
                    if {$candidate < [lindex $span 1] && [lindex $span 0] < $end} {
                        set free 0
                        break
                    }
                }
                if {$free && ![overlaps $candidate $row_y0 $end $row_y1 $keepouts]} {
                    return [list $candidate $row_y0 $orient]
                }
            }
        }
        return {}
    }
    return {}
}

# Grid
# The pitch starts from the row area a group, and shrinks until enough grid points
# find a place. Extra points are dropped evenly along the grid.
set pitch [expr {sqrt($row_area / $groups)}]
for {set attempt 0} {$attempt < 60} {incr attempt} {
    set places {}
    set occupied $taken
    set reach [expr {round($pitch / 2)}]
    for {set y [expr {[$core yMin] + round($pitch / 2)}]} {$y < [$core yMax]} {set y [expr {$y + round($pitch)}]} {
        for {set x [expr {[$core xMin] + round($pitch / 2)}]} {$x < [$core xMax]} {set x [expr {$x + round($pitch)}]} {
            set place [group_place $x $y $rows $occupied $keepouts $group_width $reach]
            if {[llength $place]} {
                lappend places $place
                lassign $place place_x place_y
                dict lappend occupied $place_y [list $place_x [expr {$place_x + $group_width}]]
            }
        }
    }
    if {[llength $places] >= $groups} {
        break
    }
    set pitch [expr {$pitch * 0.95}]
}
if {[llength $places] < $groups} {
    error "only [llength $places] of $groups spare groups find a place"
}
set chosen {}
for {set index 0} {$index < $groups} {incr index} {
    lappend chosen [lindex $places [expr {int($index * [llength $places] / double($groups))}]]
}

# Cells
# Each group is a tie cell and its gates side by side in one row, every gate input on
# the tie. The cells are FIRM so that later legalization places the logic around them.
set counts [dict create]
foreach entry $spare_group {
    dict set counts [lindex $entry 0] 0
}
proc spare_cell {block master name x y orient} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

set group_index 0
foreach place $chosen {
    lassign $place x y orient
    set tie [spare_cell $block $tie_master "spare_tie_$group_index" $x $y $orient]
    set low [odb::dbNet_create $block "spare_low_$group_index"]
    foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            $iterm connect $low
        }
    }
    set x [expr {$x + [$tie_master getWidth]}]
    foreach entry $spare_group {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [spare_cell $block $master "spare_${kind}_[dict get $counts $kind]" $x $y $orient]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            dict incr counts $kind
            set x [expr {$x + [$master getWidth]}]
        }
    }
    incr group_index
}
global_connect

# The cells and tie nets are made dont_touch only once wired, since a dont_touch
# instance takes no new connection.
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
foreach net [$block getNets] {
    if {[string match spare_low_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d groups of %d gates for %d logic cells, grid pitch %.1f um, %.1f um2" \
    $group_index $group_gates $logic_cells [expr {$pitch / $dbu}] $spare_area]
puts "spares by kind: tie $group_index $counts"
