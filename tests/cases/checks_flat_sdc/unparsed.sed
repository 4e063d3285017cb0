# A hold exception to registers found by a query that cannot be set on one copy
/^set_false_path -hold -from \[get_clocks clk_core\] -to \[get_clocks clk_ring\]$/a\
set_false_path -hold -from [get_clocks clk_ring] -to [all_registers -clock clk_core]
