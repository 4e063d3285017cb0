# Picture of a placed or routed DEF: cells and macros, no supply wiring
# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology first), LAYOUT_WIDTH in pixels,
# LAYOUT_WIRES, and LAYOUT_AREA (x0 y0 x1 y1 in um) for a part of the die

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

save_image -width $::env(LAYOUT_WIDTH) {*}$area \
  -display_option [list Layers/* $layers] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PNG)
