# cross_top: the two clocks of the group, no crossing at the top (ps, fF)

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_input_delay -clock clk_ring 100 [get_ports in]
set_output_delay -clock clk_core 100 [get_ports out]
set_load 2 [get_ports out]
