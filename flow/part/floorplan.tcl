# Partition floorplan: outline, macros, keep-outs and pins

source [file join [file dirname [info script]] settings.tcl]

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design ccu_part
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro like $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Cell area from the netlist
# Each flop grows by its scan twin's area; the tree and timing repair come on top.
array set twin $scan_pairs
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[info exists twin($name)]} {
        set scan_master [[ord::get_db] findMaster $twin($name)]
        set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $late_growth)}]
puts [format "cells %.0f um2, scan %.0f um2, expected after repair %.0f um2, macros %.0f um2" \
    $cell_area $scan_growth $placed_area $macro_area]

# Outline
# The bank pairs and the tag row set a least width.
set bank [macro_named u_data_array.u_bank0.*]
set tag [macro_named u_tag_array.u_way0.*]
set bank_width [um [[$bank getMaster] getWidth]]
set bank_height [um [[$bank getMaster] getHeight]]
set tag_width [um [[$tag getMaster] getWidth]]
set tag_height [um [[$tag getMaster] getHeight]]
set pair_width [expr {2 * $bank_width + $bank_gap}]
set tag_row_width [expr {4 * $tag_width + 2 * $tag_channel + 4 * $macro_halo}]
set least_width [expr {2 * $pair_width + 2 * $macro_halo + $tag_row_width}]

set site_width 0.054
set row_height 0.270
# The outline was frozen with the RTL from the first placed cell area, and later
# netlists are placed inside it.
set core_width [expr {$die_width_frozen - 2 * $core_margin}]
set core_height [expr {$die_height_frozen - 2 * $core_margin}]
if {$core_width < $least_width} {
    error [format "the frozen core is %.3f um wide, the macros need %.3f um" $core_width $least_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

set west $core_margin
set east [expr {$core_margin + $core_width}]
set south $core_margin
set north [expr {$core_margin + $core_height}]

# Data banks
# The banks stand flush with the cluster edge in two pairs, one at each end. Each is
# flipped so that its pins face the pair's channel and its read data sits to the north.
set bank_y [expr {$north - $bank_height}]
set bank_places [list \
    0 $west R180 \
    2 [expr {$west + $bank_width + $bank_gap}] MX \
    3 [expr {$east - 2 * $bank_width - $bank_gap}] R180 \
    1 [expr {$east - $bank_width}] MX]
foreach {index x orient} $bank_places {
    set inst [macro_named u_data_array.u_bank$index.*]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient -exact
}

# Tag ways
# Four ways in a row under the request pipeline, in two facing pairs around a routing
# channel each. The channels are too narrow for tapped rows, so the tap step drops them.
set middle_west [expr {$west + $pair_width + $macro_halo}]
set middle_east [expr {$east - $pair_width - $macro_halo}]
set tag_top [expr {$north - $pipeline_band}]
set tag_y [expr {$tag_top - $tag_height}]
set tag_x [expr {($middle_west + $middle_east - $tag_row_width) / 2.0 + $macro_halo}]
set way_x [list \
    $tag_x \
    [expr {$tag_x + $tag_width + $tag_channel}] \
    [expr {$tag_x + 2 * $tag_width + $tag_channel + 2 * $macro_halo}] \
    [expr {$tag_x + 3 * $tag_width + 2 * $tag_channel + 2 * $macro_halo}]]
foreach way {0 1 2 3} orient {R180 MX R180 MX} x $way_x {
    set inst [macro_named u_tag_array.u_way$way.*]
    place_macro -macro_name [$inst getName] -location [list $x $tag_y] -orientation $orient -exact
}

# Write-combining buffer
# Its data macro sits in the middle above the spine edge, read pins to the south.
set wcb [macro_named u_wcb.u_data.*]
set wcb_width [um [[$wcb getMaster] getWidth]]
set wcb_x [expr {($west + $east - $wcb_width) / 2.0}]
place_macro -macro_name [$wcb getName] -location [list $wcb_x [expr {$south + $wcb_lift}]] -orientation R0 -exact

# Track alignment
# The macros' pins are 24 nm squares on M4, so a pin off the M4 tracks has no
# way in for the router. Each macro moves down by the offset of its pins.
set m4_rows [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set track_origin [lindex $m4_rows 0]
set track_step [expr {[lindex $m4_rows 1] - $track_origin}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set offset [expr {($pin_y - $track_origin) % $track_step}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $offset}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-32s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

# Pins
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
