# Group top floorplan: two rows of four partitions around the spine

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(PART_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(PART_LIB)
read_verilog $::env(TOP_NETLIST)
link_design ccu_top
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Outline from the partition abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster ccu_part]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# Channels are at most 10 um. Across the rows a partition starts 9.5 um from its neighbour or a
# little more, where its pins meet the top's tracks (below), and the south row at most 10 um up.
set channel [expr {round(9.5 * $dbu)}]
set channel_limit [expr {round(10.0 * $dbu)}]

# The spine carries about 1,600 wires past its middle, and more toward the east edge, all on
# its own horizontal layers, since the top routes only M7 over the partitions. 260 rows give 70.2 um.
set spine_height [expr {260 * $row_height}]

# Pin alignment
# A partition's edge pins lie on its own M4 and M5 tracks. It is placed on the site and row grid
# where those pins also fall on the top's tracks, which R180 moves by the partition's size.
proc pin_offset {master layer_name axis} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "[$master getName] has no signal pin on $layer_name"
}

proc aligned_start {bound direction grid pin track_origin pitch} {
  if {$direction > 0} {
    set start [expr {int(ceil(double($bound) / $grid)) * $grid}]
  } else {
    set start [expr {int(floor(double($bound) / $grid)) * $grid}]
  }
  for {set step 0} {$step < 64} {incr step} {
    if {($start + $pin - $track_origin) % $pitch == 0} {
      return $start
    }
    incr start [expr {$direction * $grid}]
  }
  error "no place on the grid puts the partition pins on the top's tracks"
}

# Track grids of M4 and M5, as the platform lays them from the die origin
set stream [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
set track_script [read $stream]
close $stream
if {![regexp {make_tracks M5 -x_offset ([0-9.]+) -x_pitch ([0-9.]+)} $track_script -> m5_origin m5_pitch] ||
    ![regexp {make_tracks M4 -x_offset [0-9.]+ -x_pitch [0-9.]+ -y_offset ([0-9.]+) -y_pitch ([0-9.]+)} \
      $track_script -> m4_origin m4_pitch]} {
  error "the platform's track script has no M4 or M5 grid"
}
foreach name {m5_origin m5_pitch m4_origin m4_pitch} {
  set $name [expr {round([set $name] * $dbu)}]
}
set pin_x [pin_offset $part_master M5 x]
set pin_y [pin_offset $part_master M4 y]

set south_y [aligned_start $channel_limit -1 $row_height [expr {$part_height - $pin_y}] $m4_origin $m4_pitch]
set spine_low [expr {$south_y + $part_height}]
set north_y [aligned_start [expr {$spine_low + $spine_height}] 1 $row_height $pin_y $m4_origin $m4_pitch]
set spine_high $north_y
set die_height [expr {int(ceil(double($north_y + $part_height + $channel) / $row_height)) * $row_height}]

set die_width 0
foreach {row pin} [list north $pin_x south [expr {$part_width - $pin_x}]] {
  set edge 0
  for {set column 0} {$column < 4} {incr column} {
    set x [aligned_start [expr {$edge + $channel}] 1 $site_width $pin $m5_origin $m5_pitch]
    set part_x($row,$column) $x
    set edge [expr {$x + $part_width}]
  }
  set die_width [expr {max($die_width, int(ceil(double($edge + $channel) / $site_width)) * $site_width)}]
}

set die_width [expr {double($die_width) / $dbu}]
set die_height [expr {double($die_height) / $dbu}]
set spine_low [expr {double($spine_low) / $dbu}]
set spine_high [expr {double($spine_high) / $dbu}]
puts [format "die %.3f x %.3f um, spine %.3f um at y %.3f" $die_width $die_height \
  [expr {$spine_high - $spine_low}] $spine_low]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
# North row R0 (u_part0 to u_part3), south row R180 (u_part4 to u_part7), west to east, so
# cluster edges face out and the ring runs p0 to p3, then p7 back to p4.
set part_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccu_part"} {
    continue
  }
  if {![regexp {^u_part([0-7])$} [$inst getName] -> index]} {
    error "partition instance [$inst getName] has no place in the floorplan"
  }
  if {$index < 4} {
    set x [expr {double($part_x(north,$index)) / $dbu}]
    place_macro -macro_name [$inst getName] -location "$x $spine_high" -orientation R0 -exact
  } else {
    set x [expr {double($part_x(south,[expr {$index - 4}])) / $dbu}]
    place_macro -macro_name [$inst getName] -location "$x [expr {double($south_y) / $dbu}]" \
      -orientation R180 -exact
  }
  $inst setPlacementStatus FIRM
  incr part_count
}
if {$part_count != 8} {
  error "found $part_count partitions, expected 8"
}

# Rows and taps
# A 1 um row keep-out leaves most of each channel to the port buffers.
set halo 1.08
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Cluster ports
# Each port stands on the die edge straight across the channel from its partition pin.
proc track_near {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $coordinate]
  set index [lsearch -integer -sorted -bisect $tracks $target]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return [ord::dbu_to_microns $best]
}

# The power grid stage stacks vias from the edge rows' rails up to each M7 strap, every
# 5.4 um from 2.7 um, and their M5 fill ends 0.23 um from the strap's centre. A port pin
# there is too close to it (two pins on layout T11's first route), so such a pin moves to
# the nearest track 0.4 um or more from the centre.
set strap_first 2.7
set strap_step 5.4
set strap_keepout 0.4
proc strap_centre {x} {
  global strap_first strap_step
  return [expr {$strap_first + round(($x - $strap_first) / $strap_step) * $strap_step}]
}

# $side: -1 or 1 to leave a strap to that side, 0 for the nearer one
proc clear_of_straps {x {side 0}} {
  global strap_keepout
  set centre [strap_centre $x]
  if {abs($x - $centre) >= $strap_keepout} {
    return $x
  }
  if {!$side} {
    set side [expr {$x < $centre ? -1 : 1}]
  }
  set moved [track_near M5 [expr {$centre + $side * ($strap_keepout + 0.03)}]]
  if {abs($moved - $centre) < $strap_keepout} {
    error "no M5 track beside the strap at $centre um"
  }
  return $moved
}

set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
foreach port [get_ports -quiet cl*] {
  set name [get_full_name $port]
  if {![regexp {^cl([0-7])_(.*)$} $name -> index pin_name]} {
    continue
  }
  set iterm [[$block findInst u_part$index] findITerm cl_$pin_name]
  if {$iterm eq "NULL"} {
    error "u_part$index has no pin cl_$pin_name for port $name"
  }
  set box [$iterm getBBox]
  set x [track_near M5 [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set x [clear_of_straps $x]
  set edge [expr {$index < 4 ? "north" : "south"}]
  while {[info exists port_at($edge,$x)]} {
    set x [clear_of_straps [expr {$x + $m5_pitch}] 1]
  }
  set port_at($edge,$x) $name
  if {$index < 4} {
    place_pin -pin_name $name -layer M5 -location "$x $die_height" -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location "$x 0" -force_to_die_boundary
  }
}

# L2 ports
# Both slice links leave the east edge at the end of the spine, on every other M4 and M6 track,
# link 0 above link 1, requests above responses. The span is centred on the spine and reaches
# into the east channel as far as the port count needs.
set l2_ports {}
foreach port [get_ports -quiet l2s*] {
  lappend l2_ports [get_full_name $port]
}
set l2_ports [lsort -dictionary $l2_ports]
set ports_per_um 0.0
foreach layer_name {M4 M6} {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
  set ports_per_um [expr {$ports_per_um + 1.0 / (2 * $pitch)}]
}
set l2_span [expr {max($spine_high - $spine_low, [llength $l2_ports] / $ports_per_um + 1.0)}]
set l2_low [expr {($spine_low + $spine_high - $l2_span) / 2.0}]
set l2_high [expr {$l2_low + $l2_span}]
set slots {}
foreach layer_name {M4 M6} {
  set pitch [expr {2 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]}]
  for {set y [track_near $layer_name $l2_high]} {$y > $l2_low} {set y [expr {$y - $pitch}]} {
    lappend slots [list $y $layer_name]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]
if {[llength $slots] < [llength $l2_ports]} {
  error "[llength $l2_ports] L2 ports and only [llength $slots] pin slots on the east edge"
}
set skip [expr {double([llength $slots]) / [llength $l2_ports]}]
set position 0
foreach name $l2_ports {
  lassign [lindex $slots [expr {int($position * $skip)}]] y layer_name
  place_pin -pin_name $name -layer $layer_name -location "$die_width $y" -force_to_die_boundary
  incr position
}

# West ports
# The core clock enters on the spine centre line, the ring host port, resets and test around it.
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
place_pin -pin_name clk_core -layer M6 -location "0 [track_near M6 $spine_middle]" -force_to_die_boundary
set west_ports {}
foreach port [get_ports -quiet {ring_* clk_ring rst_* scan_* test_mode}] {
  lappend west_ports [get_full_name $port]
}
set west_ports [lsort -dictionary $west_ports]
set pitch 0.480
set y [expr {$spine_middle + 1.0 + $pitch * [llength $west_ports] / 2.0}]
foreach name $west_ports {
  if {abs($y - $spine_middle) < 1.0} {
    set y [expr {$y - 2.0}]
  }
  place_pin -pin_name $name -layer M4 -location "0 [track_near M4 $y]" -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Every port has a side
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: [lrange $unplaced 0 9]"
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
