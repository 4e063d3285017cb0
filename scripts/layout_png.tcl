# Picture of a placed or routed DEF: cells and macros, no supply wiring
# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology first), LAYOUT_WIDTH in pixels

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width $::env(LAYOUT_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PNG)
