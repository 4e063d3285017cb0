# Clock trunk of clk_core, placed by query from the partitions' clock pins and the top's clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cells {}
set trunk_nets {}

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

# A buffer at (x, y) um whose input joins net_in, driving a new net of the given name,
# which must differ from the buffer's, since a netlist holds both in one name space
proc trunk_buffer {name master x y net_in net_name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master for the clock trunk"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net_out [trunk_net $net_name]
  [$inst findITerm Y] connect $net_out
  lappend ::trunk_cells $name
  return $net_out
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Port and sinks
set port_net [[$block findBTerm clk_core] getNet]
set spine_y [lindex [pin_location [lindex [$port_net getBTerms] 0]] 1]
set partition_pins {}
set partition_latches {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[regexp {^scan_lockup_part([0-7])_} [$inst getName] -> part]} {
    dict lappend partition_latches u_part$part $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[dict size $partition_pins] != 8} {
  error "clk_core reaches [dict size $partition_pins] partition clock pins, not 8"
}
foreach iterm [concat [dict values $partition_pins] {*}[dict values $partition_latches] $top_sinks] {
  $iterm disconnect
}

# Columns
# The trunk is a binary tree over equal wires from a root between the middle columns
# to a tap under each column, which drives the column's two pins. A tap sits on the
# centre line midway between its pins in x, so the drops to the north and the south
# pin are equal, and the eight pins come out together at every corner unpadded.
set columns {}
foreach index {0 1 2 3} {
  lassign [pin_location [dict get $partition_pins u_part$index]] north_x north_y
  lassign [pin_location [dict get $partition_pins u_part[expr {$index + 4}]]] south_x south_y
  lappend columns [expr {($north_x + $south_x) / 2.0}]
}
set west_half [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
set east_half [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]
set root_x [expr {($west_half + $east_half) / 2.0}]

# Feed from the port to the root
# Repeaters stand at most trunk_step apart, and the last is the root.
set feed_stages [expr {int(ceil($root_x / $trunk_step))}]
set net $port_net
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  set x [expr {$stage == 0 ? 2.0 : $root_x * $stage / ($feed_stages - 1.0)}]
  if {$stage == $feed_stages - 1} {
    set x $root_x
  }
  set net [trunk_buffer clk_trunk_feed$stage $feed_buffer_cell $x $spine_y $net clk_trunk_feed${stage}_out]
}
set root_net $net

# Halves, columns and pins
# Each half leaves the root with a repeater halfway to its tap, which drives the two
# column taps of its half over equal wires.
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {side half first} [list west $west_half 0 east $east_half 2] {
  set net [trunk_buffer clk_trunk_${side}0 $trunk_buffer_cell $root_x [expr {$spine_y + $row}] $root_net clk_trunk_${side}0_out]
  set net [trunk_buffer clk_trunk_${side}1 $trunk_buffer_cell [expr {($root_x + $half) / 2.0}] $spine_y $net clk_trunk_${side}1_out]
  set net [trunk_buffer clk_trunk_${side} $trunk_buffer_cell $half $spine_y $net clk_trunk_${side}_out]
  foreach column [list $first [expr {$first + 1}]] {
    set tap [trunk_buffer clk_tap_column$column $tap_buffer_cell [lindex $columns $column] [expr {$spine_y - $row}] \
      $net clk_tap_column${column}_out]
    foreach part [list u_part$column u_part[expr {$column + 4}]] {
      [dict get $partition_pins $part] connect $tap
    }

    # A lockup latch on a scan hop that a partition launches takes that partition's
    # clock. Every tap feeds its column's latches through one buffer beside it, so
    # the four taps keep equal loads however many latches each column has.
    if {[dict size $partition_latches]} {
      set scan_clock [trunk_buffer clk_tap_column${column}_scan $tap_scan_buffer [lindex $columns $column] \
        [expr {$spine_y - 2 * $row}] $tap clk_scan_column$column]
      foreach part [list u_part$column u_part[expr {$column + 4}]] {
        if {[dict exists $partition_latches $part]} {
          foreach latch [dict get $partition_latches $part] {
            $latch connect $scan_clock
          }
        }
      }
    }
  }
}

# The top's clock gates stand at the middle of the registers they gate, so that the
# tree behind each is a compact leaf; the placer had put some of them by their
# enable logic, up to 230 um away.
set gated_nets {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$out getName]
  set x 0.0
  set y 0.0
  set count 0
  foreach sink [$out getITerms] {
    if {[$sink getInst] eq $inst} {
      continue
    }
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $inst setPlacementStatus PLACED
}

# Top branch
# It leaves the root beside the halves for the middle of the span of the top's clock
# sinks, which keeps the tree behind it short. Its stages repeat the partition's own
# path from its pin in the partition's kinds of cell: the tap cells, the LVT buffer at
# the pin, the weak buffer ahead of the root gate, and a buffer of the gate's strength
# in the place of the root gate, which the top lacks. The builder's tree below then
# stands for the partition's distribution to its unit gates and the trees behind them.
set sink_xs {}
foreach iterm $top_sinks {
  lappend sink_xs [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
}
set gate_x [expr {([tcl::mathfunc::min {*}$sink_xs] + [tcl::mathfunc::max {*}$sink_xs]) / 2.0}]
set pin_x [expr {$gate_x - $replica_pin_wire}]
set net [trunk_buffer clk_top_branch0 $trunk_buffer_cell $root_x [expr {$spine_y - $row}] $root_net clk_top_branch0_out]
for {set stage 1} {$stage < $top_branch_stages} {incr stage} {
  set x [expr {$root_x + ($pin_x - $root_x) * $stage / double($top_branch_stages)}]
  set net [trunk_buffer clk_top_branch$stage $tap_buffer_cell $x $spine_y $net clk_top_branch${stage}_out]
}
set net [trunk_buffer clk_top_pin $replica_pin_buffer $pin_x [expr {$spine_y + $row}] $net clk_top_pin_out]
set net [trunk_buffer clk_top_feed $replica_feed_buffer $gate_x $spine_y $net clk_top_feed_out]
set top_net [trunk_buffer clk_top_gate $replica_gate_cell $gate_x [expr {$spine_y + $row}] $net clk_top]
# The builder builds the tree on clk_top, so that net is not held.
set trunk_nets [lrange $trunk_nets 0 end-1]
foreach iterm $top_sinks {
  $iterm connect $top_net
}

# Legal places
# Only the new cells and the moved gates move; every other cell is locked meanwhile.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trunk_cells [$inst getName]] < 0
      && ![string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

puts [format "clock trunk: root at %.1f um, column taps at %s um, %d cells, gate of the top branch at %.1f um" \
  $root_x [join [lmap x $columns {format %.1f $x}] " "] [llength $trunk_cells] $gate_x]
