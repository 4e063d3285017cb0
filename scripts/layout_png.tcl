# Picture of a placed or routed DEF: cells and macros, no supply wiring
# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology first), LAYOUT_WIDTH in pixels,
# LAYOUT_WIRES, LAYOUT_AREA (x0 y0 x1 y1 in um) for a part of the die, and LAYOUT_CLOCK,
# which draws the clock nets' wires alone over the blocks

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Signal layers are drawn only when LAYOUT_WIRES is 1
set layers [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES) eq "1"}]

# A window of the die, where asked
set area {}
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  set area [list -area $::env(LAYOUT_AREA)]
}

# The clock alone: its wires, the blocks, no standard cells and no signal nets
set clock_only {}
if {[info exists ::env(LAYOUT_CLOCK)] && $::env(LAYOUT_CLOCK) eq "1"} {
  set layers 1
  set clock_only [list -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
    -display_option {Instances/StdCells/* false}]
}

save_image -width $::env(LAYOUT_WIDTH) {*}$area {*}$clock_only \
  -display_option [list Layers/* $layers] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PNG)
