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
# Core flops are cut into four strips west to east, one a chain, and each strip is walked
# down and up in columns from its east end, so that it ends in the west next to u_part0.
proc serpentine {insts columns} {
  set placed [lsort -integer -decreasing -index 1 [lmap inst $insts {
    list $inst {*}[$inst getLocation]
  }]]
  set size [expr {max(1, int(ceil([llength $placed] / double($columns))))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    lappend order {*}[lmap item $slice {lindex $item 0}]
  }
  return $order
}

set core_sorted [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 0]}]]
set strip_size [expr {int(ceil([llength $core_sorted] / 4.0))}]
set chains {}
for {set strip 0} {$strip < 4} {incr strip} {
  set members [lmap item [lrange $core_sorted [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]] {
    lindex $item 0
  }]
  lappend chains [serpentine $members 8]
}
lappend chains [serpentine $ring_flops 2]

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
