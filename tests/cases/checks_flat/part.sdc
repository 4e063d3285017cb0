# bad_part: one clock, no path exceptions (ps)

create_clock -name clk_core -period 1000 [get_ports clk_core]
