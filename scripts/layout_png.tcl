# Picture of a placed or routed DEF: cells and macros, no supply wiring
# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology first), LAYOUT_WIDTH in pixels,
# LAYOUT_WIRES

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Signal layers are drawn only when LAYOUT_WIRES is 1
set layers [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES) eq "1"}]

save_image -width $::env(LAYOUT_WIDTH) \
  -display_option [list Layers/* $layers] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PNG)
