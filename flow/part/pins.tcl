# Pin regions by edge, from the die, the core and the bank pairs

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port like $patterns"
    }
    return $names
}

proc bus_range {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set pins_block [ord::get_db_block]
set pins_dbu [$pins_block getDbUnitsPerMicron]
set core_box [$pins_block getCoreArea]
set die_box [$pins_block getDieArea]
set core_west [expr {[$core_box xMin] / double($pins_dbu)}]
set core_east [expr {[$core_box xMax] / double($pins_dbu)}]
set core_south [expr {[$core_box yMin] / double($pins_dbu)}]
set die_east [expr {[$die_box xMax] / double($pins_dbu)}]
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set pair_span [expr {2 * [$bank_master getWidth] / double($pins_dbu) + $bank_gap}]
set pair_west_end [expr {$core_west + $pair_span}]
set pair_east_end [expr {$core_east - $pair_span}]
set spine_middle [expr {($core_west + $core_east) / 2.0}]

proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}

# Cluster edge (north)
# Response bytes 0 to 15 come from banks 0 and 2 at the west end, 16 to 31 from the east pair.
set_io_pin_constraint -region top:[span $core_west $pair_west_end] -pin_names [bus_range cl_rsp_data 0 127]
set_io_pin_constraint -region top:[span $pair_east_end $core_east] -pin_names [bus_range cl_rsp_data 128 255]
set_io_pin_constraint -region top:[span $pair_west_end $pair_east_end] \
    -pin_names [ports_like {cl_req_* cl_rsp_valid cl_rsp_ready cl_rsp_op* cl_rsp_id*}]

# Clocks, resets and test (middle of the spine edge)
set test_half 6.0
set_io_pin_constraint -region bottom:[span [expr {$spine_middle - $test_half}] [expr {$spine_middle + $test_half}]] \
    -pin_names [ports_like {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode scan_in* scan_out*}]

# L2 link (south)
# Fill data goes to the bank pair of its bytes, write data leaves from the buffer in the middle.
set_io_pin_constraint -region bottom:[span $core_west [expr {$spine_middle - $test_half}]] \
    -pin_names [concat [bus_range l2_rsp_data 0 127] [bus_range l2_req_data 0 127] [bus_range l2_req_strb 0 15] \
        [ports_like {l2_req_valid l2_req_ready l2_req_op* l2_req_id* l2_req_addr* l2_req_beat l2_req_last l2_req_ts* l2_req_wts*}]]
set_io_pin_constraint -region bottom:[span [expr {$spine_middle + $test_half}] $core_east] \
    -pin_names [concat [bus_range l2_rsp_data 128 255] [bus_range l2_req_data 128 255] [bus_range l2_req_strb 16 31] \
        [ports_like {l2_rsp_valid l2_rsp_op* l2_rsp_id* l2_rsp_beat l2_rsp_wts* l2_rsp_rts*}]]

# Ring (short edges)
# Inputs on the west edge and outputs on the east edge share one list of heights, so
# that neighbouring partitions meet pin for pin along the ring.
set ring_fields [concat valid resp write [lmap bit {0 1 2} {string cat "hop\[$bit\]"}] \
    [lmap bit [bus_range addr 0 7] {set bit}] [lmap bit [bus_range data 0 31] {set bit}] err]
set ring_pitch 0.384
set ring_y [expr {$core_south + 2.0}]
foreach field $ring_fields {
    place_pin -pin_name ring_in_$field -layer $pin_layer_horizontal -location [list 0 $ring_y] -force_to_die_boundary
    place_pin -pin_name ring_out_$field -layer $pin_layer_horizontal -location [list $die_east $ring_y] -force_to_die_boundary
    set ring_y [expr {$ring_y + $ring_pitch}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
