# The bound from clk_ring to clk_core cut from 1000 ps to 50 ps
s/^set_max_delay 1000 \(-ignore_clock_latency -from \[get_clocks clk_ring\] -to \[get_clocks clk_core\]\)$/set_max_delay 50 \1/
