# Supply wiring of the loaded layout, as tables for the drop check

require_env {DROP_GRID_DIR}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set folder $::env(DROP_GRID_DIR)
file mkdir $folder

# Layers
set stream [open $folder/layers.tsv w]
puts $stream "layer\ttype\tresistance\twidth_nm"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  puts $stream [format "%s\t%s\t%.6g\t%d" [$layer getName] $type [$layer getResistance] [$layer getWidth]]
}
close $stream

# Special wires and vias of each supply net
set wires [open $folder/wires.tsv w]
puts $wires "net\tlayer\txlo\tylo\txhi\tyhi"
set vias [open $folder/vias.tsv w]
puts $vias "net\tcut\tbottom\ttop\tx\ty\tcuts\txlo\tylo\txhi\tyhi"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $wires [format "%s\t%s\t%d\t%d\t%d\t%d" $net_name [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cut NULL
      set cuts 0
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut $layer
          incr cuts
        }
      }
      # Vias from a via rule hold their cut array as parameters, not as shapes.
      if {$cuts <= 1 && [$via hasParams]} {
        set params [$via getViaParams]
        set cut [$params getCutLayer]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      }
      if {$cut eq "NULL" || $cuts == 0} {
        error "via [$via getName] on $net_name has no cuts"
      }
      set xy [$box getViaXY]
      puts $vias [format "%s\t%s\t%s\t%s\t%d\t%d\t%d\t%d\t%d\t%d\t%d" $net_name [$cut getName] \
        [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [lindex $xy 0] [lindex $xy 1] $cuts \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $wires
close $vias

# Blocks and their supply pins, in the block's own coordinates
set blocks [open $folder/blocks.tsv w]
puts $blocks "instance\tmaster\tx\ty\torient\twidth\theight"
set pins [open $folder/block_pins.tsv w]
puts $pins "master\tnet\tlayer\txlo\tylo\txhi\tyhi"
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $blocks [format "%s\t%s\t%d\t%d\t%s\t%d\t%d" [$inst getName] [$master getName] $x $y \
    [$inst getOrient] [$master getWidth] [$master getHeight]]
  if {[$master getName] in $masters} {
    continue
  }
  lappend masters [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        puts $pins [format "%s\t%s\t%s\t%d\t%d\t%d\t%d" [$master getName] [$mterm getName] \
          [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
close $blocks
close $pins

# Standard cells that draw current
set cells [open $folder/cells.tsv w]
puts $cells "instance\txlo\tylo\txhi\tyhi"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  puts $cells [format "%s\t%d\t%d\t%d\t%d" [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $cells

puts "grid written to $folder"
