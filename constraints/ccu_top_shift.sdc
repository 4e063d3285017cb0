# ccu_top, scan shift mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk_core -period 20000 [get_ports clk_core]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros inside the partitions have a typical Liberty view only, so they get
# twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]

# Test controls
# Shift: every scan flop takes its scan input, the clock gates are held open and the
# reset ports drive the resets straight, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {cl*_req_* cl*_rsp_*}]
set_load 10 [get_ports -filter "direction == output" {l2s*}]
set_load 5 [get_ports -filter "direction == output" {ring_* scan_out*}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]
# The group's flat timing check reads this file with every partition register in the
# design, whose mean the top's budgets do not count from. It names the top register
# nearest the mean of the top's own registers in group_port_reference, and reads the
# file again. Sign-off and the flow leave the variable unset.
if {[info exists ::group_port_reference]} {
  set core_clock [list -clock clk_core -reference_pin [dict get $::group_port_reference clk_core]]
  set ring_clock [list -clock clk_ring -reference_pin [dict get $::group_port_reference clk_ring]]
}

# Scan chains
# Chains 0 to 3 shift on clk_core and chain 4 on clk_ring, through all eight
# partitions. A quarter of the shift period at each end is left to the tester.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max 5000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 5000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

# Functional ports
# The tester holds them steady while it shifts. They keep quarter-period budgets on
# their own clock, so that every path out of a flop stays timed.
set core_inputs [get_ports -filter "direction == input" {cl*_req_* cl*_rsp_* l2s*}]
set core_outputs [get_ports -filter "direction == output" {cl*_req_* cl*_rsp_* l2s*}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set ring_inputs [get_ports -filter "direction == input" {ring_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_*}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets
# The tester holds both resets steady while it shifts, so here they are
# asynchronous inputs, as at the partitions. rst_core_n also reaches each ring
# node's copy of the core reset in clk_ring, which the crossing bound below would
# otherwise take. Each is launched at its clock's edge and bounded by a quarter of
# the shift period, with no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# No path of the top crosses between the two clocks: the ring master and the ring
# host port run on clk_ring alone, and every crossing into clk_core lies inside a
# partition, whose own constraints bound it. The four crossing bounds that stood
# here matched no path in either mode in sign-off's exceptions check (layout T9),
# so none is set.
