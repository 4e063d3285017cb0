# Nets of each level of the clock trunk that flow/top/trunk.tcl builds, with the longest
# wire that each may take (um): its pins' half perimeter and 5%

set trunk_levels {}
foreach nets {
  {clk_trunk_feed1_out clk_trunk_feed2_out clk_trunk_feed3_out}
  {clk_trunk_west0_out clk_trunk_east0_out}
  {clk_trunk_west1_out clk_trunk_east1_out}
  {clk_trunk_west_out clk_trunk_east_out}
  {clk_tap_column0_out clk_tap_column1_out clk_tap_column2_out clk_tap_column3_out}
} {
  set longest 0.0
  foreach name $nets {
    set box [[[ord::get_db_block] findNet $name] getTermBBox]
    set longest [expr {max($longest, ([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
  }
  lappend trunk_levels $nets [format %.0f [expr {ceil(1.05 * $longest)}]]
}
