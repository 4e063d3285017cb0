# ccu_part, functional mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical Liberty view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]

# Test controls
# Functional mode: the scan multiplexers pass functional data, the clock gates follow
# their enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {cl_req_* cl_rsp_*}]
set_load 10 [get_ports -filter "direction == output" {l2_req_* l2_rsp_*}]
set_load 5 [get_ports {ring_out_* scan_out*}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Cluster link
# The group top gives the cluster 400 ps at its ports. A port buffer in the channel
# and its wire take 30 ps more, and the top reference may sit 30 ps off our registers.
# At the top the port paths count from a top register and get no reconvergence
# credit, so the derates act on both whole clock paths, about 790 ps at SS where our
# own sign-off sees 350. The 5% on the 440 ps between them, on both sides, adds 44 ps
# to each setup budget, and at FF (about 290 ps between them) 29 ps to each hold
# budget.
set cluster_inputs [get_ports -filter "direction == input" {cl_req_* cl_rsp_*}]
set cluster_outputs [get_ports -filter "direction == output" {cl_req_* cl_rsp_*}]
set_input_delay {*}$core_clock -max 504 $cluster_inputs
set_input_delay {*}$core_clock -min -29 $cluster_inputs
set_output_delay {*}$core_clock -max 504 $cluster_outputs
set_output_delay {*}$core_clock -min -29 $cluster_outputs

# L2 link
# The spine registers both directions next to the partition, so the link's 550 ps at
# the top edge is not ours. A spine register reaches our inputs through its hand-off
# select, up to 180 um of repeated wire and a port buffer. Our outputs pass the same
# wire into the merge select ahead of the spine register. Both budgets carry the
# cluster link's 30 ps for the offset between the top's registers and ours.
set l2_inputs [get_ports -filter "direction == input" {l2_req_* l2_rsp_*}]
set l2_outputs [get_ports -filter "direction == output" {l2_req_* l2_rsp_*}]
set_input_delay {*}$core_clock -max 330 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 380 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Ring
# The group's ring budget is 4 ns at each end of a hop, which leaves 2 ns for the
# channel and the spine crossing between neighbouring partitions.
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan ports
# Chains 0 to 3 run on clk_core and chain 4 on clk_ring. They carry no functional
# data, so they only get budgets that the top can meet between neighbours.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

# Resets
# Both reset ports are asynchronous and reach only the first stage of their
# synchronizer here. Each is launched with its own clock so that the path is timed,
# and gets a bound of one core period and no hold check in place of the cycle.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# Every crossing is a two-flop synchronizer or data held stable behind a synchronized
# request. The bound of one core period keeps the held data ahead of the request,
# which takes at least two destination cycles, and hold is meaningless between
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
