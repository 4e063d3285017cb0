# share_good and share_bad: one clock at 1.0 GHz (ps, fF)

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay -clock clk_core 100 [get_ports in]
set_output_delay -clock clk_core 100 [get_ports out]
