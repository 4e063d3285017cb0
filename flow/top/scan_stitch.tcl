# Scan stitching of the top's own flops, by location, ahead of each chain's first partition

source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/../part/clock_root.tcl

set block [ord::get_db_block]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk_core { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { error "[$inst getName] has no clock from a port" }
  }
}

# Order
# The scan ports and u_part0 are both on the west side, so each chain runs out east along
# the upper half of its band and back west along the lower half. The bands cut the top's
# flops by height, four for the core chains and one for the ring chain.
proc west_loop {insts} {
  set by_height [lsort -integer -decreasing -index 2 [lmap inst $insts {
    list $inst {*}[$inst getLocation]
  }]]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -integer -increasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
  return [lmap item [concat $outward $back] {lindex $item 0}]
}

set core_sorted [lsort -integer -decreasing -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 1]}]]
set band_size [expr {int(ceil([llength $core_sorted] / 4.0))}]
set chains {}
for {set band 0} {$band < 4} {incr band} {
  set members [lmap item [lrange $core_sorted [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]] {
    lindex $item 0
  }]
  lappend chains [west_loop $members]
}
lappend chains [west_loop $ring_flops]

# Wiring
# Each segment takes the net that fed u_part0's scan input and hands its last output to that pin.
set first_part [$block findInst u_part0]
set index 0
foreach chain $chains {
  set part_pin [$first_part findITerm "scan_in\[$index\]"]
  set previous [$part_pin getNet]
  $part_pin disconnect
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan"]
      $output connect $previous
    }
  }
  $part_pin connect $previous
  puts [format "chain %d: %d flops of the top ahead of u_part0" $index [llength $chain]]
  incr index
}

write_db $::env(RESULTS_DIR)/6_scan_stitch.odb
