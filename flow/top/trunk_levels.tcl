# Nets of each level of the clock trunk that flow/top/trunk.tcl builds, with the longest
# wire that each may take (um): its pins' half perimeter and 5%

set trunk_levels {}
foreach nets {
  {clk_trunk_feed1 clk_trunk_feed2 clk_trunk_feed3}
  {clk_trunk_west0 clk_trunk_east0}
  {clk_trunk_west1 clk_trunk_east1}
  {clk_trunk_west clk_trunk_east}
  {clk_tap_column0 clk_tap_column1 clk_tap_column2 clk_tap_column3}
} {
  set longest 0.0
  foreach name $nets {
    set box [[[ord::get_db_block] findNet $name] getTermBBox]
    set longest [expr {max($longest, ([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
  }
  lappend trunk_levels $nets [format %.0f [expr {ceil(1.05 * $longest)}]]
}
