# Scan stitching of the top's own flops by leaf tree, with lockup latches at the hops

source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/../part/clock_root.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lockup latch names
# Each hop out of a leaf tree gets the latch scan_lockup_<leaf>_c<k> and the net
# scan_hop_<leaf>_c<k> from its output, for chain k. The leaf is core or ring for the
# ungated flops of either clock, part<N> for u_partN, and otherwise the clock gate's path
# with the u_ and g_ prefixes, the gate cell's own level, the word gate and a level
# that repeats its parent dropped (u_req_spine.g_link[0].u_link.u_west.u_gate.u_icg
# gives req_spine_link0_west).
proc leaf_name {path} {
  set words {}
  set parent ""
  foreach level [lrange [split $path .] 0 end-1] {
    regsub {^[ug]_} $level "" level
    regsub -all {\[(\d+)\]} $level {\1} level
    set level [join [lsearch -all -inline -not -exact [split $level _] gate] _]
    if {$level eq "" || $level eq [regsub {\d+$} $parent ""]} {
      continue
    }
    lappend words $level
    set parent $level
  }
  return [join $words _]
}

# Leaf trees
# At this stage no clock buffers exist, so a flop's clock net is driven by its leaf's
# clock gate or is a clock port's own net.
set leaf_flops [dict create]
set leaf_clock [dict create]
set leaf_domain [dict create]
set leaf_gate [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set domain [clock_root $clock_pin]
  if {$domain ni {clk_core clk_ring}} {
    error "[$inst getName] has no clock from a port"
  }
  set net [$clock_pin getNet]
  set gate ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set gate [$pin getInst]
    }
  }
  if {$gate eq ""} {
    set leaf [dict get {clk_core core clk_ring ring} $domain]
  } elseif {[string match ICG* [[$gate getMaster] getName]]} {
    set path [string map {\\ ""} [$gate getName]]
    set leaf [leaf_name $path]
    dict set leaf_gate $leaf $path
  } else {
    error "[$inst getName]: clock net [$net getName] is driven by [$gate getName], not by a clock gate"
  }
  if {[dict exists $leaf_clock $leaf] && [dict get $leaf_clock $leaf] ne $net} {
    error "two leaf trees get the name $leaf"
  }
  dict lappend leaf_flops $leaf $inst
  dict set leaf_clock $leaf $net
  dict set leaf_domain $leaf $domain
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Chains
# A chain serves whole spine units, each unit being the generate instance at the
# second level of its clock gates' path (u_req_spine.g_link[0], u_rsp_spine.g_hold[1])
# or the ungated flops. The units go largest first to the core chain with the fewest
# flops, so that each chain holds about a quarter of them.
set unit_leaves [dict create]
set unit_size [dict create]
dict for {leaf flops} $leaf_flops {
  if {[dict get $leaf_domain $leaf] ne "clk_core"} {
    continue
  }
  set unit $leaf
  if {[dict exists $leaf_gate $leaf]} {
    set unit [join [lrange [split [dict get $leaf_gate $leaf] .] 0 1] .]
  }
  dict lappend unit_leaves $unit $leaf
  dict incr unit_size $unit [llength $flops]
}
set core_chains 4
set chain_leaves [lrepeat $core_chains {}]
set chain_size [lrepeat $core_chains 0]
foreach {unit size} [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $unit_size]] {
  set chain [lsearch -exact $chain_size [tcl::mathfunc::min {*}$chain_size]]
  lset chain_leaves $chain [concat [lindex $chain_leaves $chain] [dict get $unit_leaves $unit]]
  lset chain_size $chain [expr {[lindex $chain_size $chain] + $size}]
}
lappend chain_leaves [dict keys [dict filter $leaf_domain value clk_ring]]
foreach leaves $chain_leaves {
  if {![llength $leaves]} {
    error "a chain gets no leaf tree: [dict size $unit_size] units for $core_chains core chains"
  }
}

# Passes through a leaf
# Columns 3 um wide, up and down in turn, eastward or westward
set column_pitch [expr {3 * $dbu}]
proc serpentine {insts pitch eastward upward} {
  set columns [dict create]
  foreach inst $insts {
    lassign [center $inst] x y
    dict lappend columns [expr {$x / $pitch}] [list $inst $y]
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set slice [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upward} {
      set slice [lreverse $slice]
    }
    lappend order {*}[lmap item $slice {lindex $item 0}]
    set upward [expr {!$upward}]
  }
  if {!$eastward} {
    set order [lreverse $order]
  }
  return $order
}

# Synchronizers
# The second stage of a synchronizer follows its first stage in a pass, so that no
# lockup latch or other flop ever takes its scan input from a first stage, which must
# feed its second stage alone. Both stages share a leaf tree.
set by_base [dict create]
dict for {leaf flops} $leaf_flops {
  foreach inst $flops {
    dict set by_base [regsub {\$[^.]*$} [$inst getName] ""] $inst
  }
}

proc keep_pairs {order by_base} {
  set partner [dict create]
  foreach inst $order {
    set base [regsub {\$[^.]*$} [$inst getName] ""]
    if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?$} $base -> prefix bit]} {
      set second "$prefix.stable$bit"
      if {![dict exists $by_base $second]} {
        error "$base has no second stage $second"
      }
      dict set partner $inst [dict get $by_base $second]
    }
  }
  set seconds [dict values $partner]
  set paired {}
  foreach inst $order {
    if {$inst in $seconds} {
      continue
    }
    lappend paired $inst
    if {[dict exists $partner $inst]} {
      lappend paired [dict get $partner $inst]
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "a synchronizer's stages fall into different leaf trees"
  }
  return $paired
}

set passes [dict create]
set pass_ends [dict create]
dict for {leaf flops} $leaf_flops {
  foreach {eastward upward} {1 1 1 0 0 1 0 0} {
    set pass [keep_pairs [serpentine $flops $column_pitch $eastward $upward] $by_base]
    dict lappend passes $leaf $pass
    dict lappend pass_ends $leaf [list [center [lindex $pass 0]] [center [lindex $pass end]]]
  }
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Order of the leaves
# Every order of a chain's leaves and every pass through each is tried, and the one
# with the least wire on the latched hops is kept: from leaf to leaf and from the last
# leaf to u_part0's scan input. The run from the scan input port is left out. It has no
# latch, and in functional timing it keeps the cycle that the port's input delay leaves,
# while a latched hop into u_part0 has only what is left of half a cycle. So a chain
# starts at its far end and works back west.
set first_part [$block findInst u_part0]
set orders {}
set index 0
foreach leaves $chain_leaves {
  if {[llength $leaves] > 7} {
    error "chain $index has [llength $leaves] leaf trees, too many to try every order"
  }
  set target [pin_center [$first_part findITerm "scan_in\[$index\]"]]
  set best {}
  foreach order [permutations $leaves] {
    set costs {0 0 0 0}
    set choices {{} {} {} {}}
    set exits {}
    foreach leaf $order {
      set next_costs {}
      set next_choices {}
      foreach ends [dict get $pass_ends $leaf] way {0 1 2 3} {
        set cheapest -1
        foreach cost $costs choice $choices exit $exits {
          if {$exit ne ""} {
            set cost [expr {$cost + [distance $exit [lindex $ends 0]]}]
          }
          if {$cheapest < 0 || $cost < $cheapest} {
            set cheapest $cost
            set chosen [concat $choice $way]
          }
        }
        lappend next_costs $cheapest
        lappend next_choices $chosen
      }
      set costs $next_costs
      set choices $next_choices
      set exits [lmap ends [dict get $pass_ends $leaf] {lindex $ends 1}]
    }
    foreach cost $costs choice $choices exit $exits {
      set cost [expr {$cost + [distance $exit $target]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $order $choice]
      }
    }
  }
  lassign $best cost order choice
  lappend orders [lmap leaf $order way $choice {list $leaf $way}]
  incr index
}

# Lockup latches
# A latch clocked by the launching leaf opens on that clock's falling edge, so a new
# bit crosses the hop half a shift cycle after the edge that launched it. The next
# leaf's flop has long taken the old bit by then, whatever the skew between the two
# trees. The latch passes the bit as it is, and the chains invert at every QN as before.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
proc add_latch {name clock input location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::latch_master scan_lockup_$name]
  set output [odb::dbNet_create $block scan_hop_$name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# The pins and ports that a scan net reaches through repair buffers
proc hop_ends {net} {
  set ends {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ends {*}[hop_ends [[$inst findITerm Y] getNet]]
    } else {
      lappend ends [list pin $pin]
    }
  }
  foreach port [$net getBTerms] {
    lappend ends [list port $port]
  }
  return $ends
}

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccu_part"} {
    lappend parts $inst
  }
}

# Wiring
# Each chain takes the net that fed u_part0's scan input, runs through its leaves and
# hands the last latch's output to that pin.
set report {}
set index 0
foreach order $orders {
  set part_pin [$first_part findITerm "scan_in\[$index\]"]
  set previous [$part_pin getNet]
  $part_pin disconnect
  set lines {}
  set flops 0
  foreach item $order {
    lassign $item leaf way
    set pass [lindex [dict get $passes $leaf] $way]
    foreach inst $pass {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan"]
        $output connect $previous
      }
    }
    incr flops [llength $pass]
    set previous [add_latch ${leaf}_c$index [dict get $leaf_clock $leaf] $previous [[lindex $pass end] getLocation]]
  }
  $part_pin connect $previous
  foreach item $order following [concat [lrange $order 1 end] {{}}] {
    lassign $item leaf way
    set from [lindex [dict get $pass_ends $leaf] $way 1]
    if {[llength $following]} {
      lassign $following next next_way
      set to [lindex [dict get $pass_ends $next] $next_way 0]
    } else {
      set next u_part0
      set to [pin_center $part_pin]
    }
    lappend lines [format "  %-26s %4d flops  hop to %-26s %6.1f um  scan_lockup_%s_c%d" $leaf \
      [llength [dict get $leaf_flops $leaf]] $next [expr {[distance $from $to] / double($dbu)}] $leaf $index]
  }

  # Hops between partitions
  # Each partition's scan output gets a latch just outside its edge, on the net that
  # feeds the partition's clock pin of the chain's clock. The last partition feeds the
  # scan output port and needs none.
  set clock_port [expr {$index == 4 ? "clk_ring" : "clk_core"}]
  set next_part [dict create]
  foreach part $parts {
    set scan_out [$part findITerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    set ends [hop_ends $net]
    if {[llength $ends] != 1} {
      error "[$part getName] scan_out\[$index\] reaches [llength $ends] ends"
    }
    lassign [lindex $ends 0] kind end
    if {$kind eq "port"} {
      continue
    }
    lassign [pin_center $scan_out] x y
    set box [$part getBBox]
    set gap [expr {2 * $dbu}]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
      set y [expr {[$box yMin] - $gap - [$latch_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        lappend loads $pin
      }
    }
    set name "[string map {u_part part} [$part getName]]_c$index"
    set hop [add_latch $name [[$part findITerm $clock_port] getNet] $net [list $x $y]]
    foreach pin $loads {
      $pin disconnect
      $pin connect $hop
    }
    set length [expr {[distance [pin_center $scan_out] [pin_center $end]] / double($dbu)}]
    dict set next_part [$part getName] [list [[$end getInst] getName] $length $name]
  }
  set part u_part0
  while {[dict exists $next_part $part]} {
    lassign [dict get $next_part $part] next length name
    lappend lines [format "  %-26s %10s  hop to %-26s %6.1f um  scan_lockup_%s" $part "" $next $length $name]
    set part $next
  }

  lappend report [format "chain %d: %d flops of the top in %d leaf trees, %d lockup latches" \
    $index $flops [llength $order] [expr {[llength $order] + [dict size $next_part]}]] {*}$lines
  incr index
}

# Report
puts [join $report "\n"]
set stream [open $::env(RESULTS_DIR)/reports/6_scan_chains.txt w]
puts $stream [join $report "\n"]
close $stream

global_connect
write_db $::env(RESULTS_DIR)/6_scan_stitch.odb
