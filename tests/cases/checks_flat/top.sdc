# bad_top: one clock at 1.0 GHz (ps, fF)

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_input_delay -clock clk_core 100 [get_ports in]
set_output_delay -clock clk_core 100 [get_ports out]
set_load 2 [get_ports out]
