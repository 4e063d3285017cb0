# Group top power grid: M7 to M9 over the whole die, fed from bumps on a 50 um array

source [file dirname [info script]]/read_design.tcl

# The technology gives M8 and M9 no resistance, and drop analysis stops without one.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and the die-wide mesh
# Rails in the spine and channels reach M7 through stacked vias. M8 and M9 carry power alone,
# as 2 um straps at the 1 um spacing that wide metal needs there, a third of each layer for each rail.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
# The stack's default via arrays set the V6 cuts 34 nm apart, under the 45 nm that V6 spacing
# needs: a 78 nm cut pitch through the whole stack leaves 46 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 arrays break the cut spacing rules, so the cuts get a wider pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition offers its M6 straps, which the M7 straps cross. The top's own M7 pitch left
# up to 6.7 um of M6 between a partition's draw and the next M7 strap of its net, and with each
# partition's current along its straps the top dropped 2.12% (VDD) and 2.33% (VSS) on T9,
# against 2.0%. A grid over each partition repeats the top's M7 straps and adds one of the same
# net 2.7 um east of each, which brought both rails to 1.7 to 1.8% in the same check. V6 needs
# a wider cut pitch too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ccu_part"} {
    continue
  }
  set name [$inst getName]
  set inst_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  define_pdn_grid -name partition_$name -macro -instances $name -voltage_domains CORE
  foreach position {2.7 5.4} {
    set offset [expr {fmod($position - $inst_x + 1080.0, 10.8)}]
    add_pdn_stripe -grid partition_$name -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset $offset
  }
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$name -layers {M7 M8}
}

pdngen

# Bumps
# A 50 um array centred on the die, VDD and VSS alternating in a checkerboard. Sign-off gets each
# bump as feed points on the M9 straps of its net under a 25 um pad, at three heights on each strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_pitch 50.0
set pad_half 12.5
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
        lappend straps($net_name) [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
}

set sources(VDD) {}
set sources(VSS) {}
set bump_map {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x_first + $column * $bump_pitch}]
    set y [expr {$y_first + $row * $bump_pitch}]
    lappend bump_map [format "%s %.3f %.3f" $net_name $x $y]
    set feeds 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_low strap_high
      if {abs($strap_x - $x) > $pad_half} {
        continue
      }
      foreach dy {-8.0 0.0 8.0} {
        set feed_y [expr {$y + $dy}]
        if {$feed_y > $strap_low && $feed_y < $strap_high} {
          lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
          incr feeds
        }
      }
    }
    if {$feeds == 0} {
      error "bump $net_name at $x $y has no M9 strap of its net under its pad"
    }
  }
}

set stream [open $::env(RESULTS_DIR)/bumps.txt w]
puts $stream [join $bump_map "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  puts $stream "  [join $sources($net_name) ",\n  "],"
  puts $stream "\]"
}
close $stream
puts [format "bumps: %d x %d, %d VDD and %d VSS feed points" $columns $rows \
  [llength $sources(VDD)] [llength $sources(VSS)]]

write_db $::env(RESULTS_DIR)/3_pdn.odb
