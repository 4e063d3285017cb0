# ccu_top, functional mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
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
# Functional mode: the scan multiplexers pass functional data, the clock gates follow
# their enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Cluster links (the clusters abut)
set cluster_inputs [get_ports -filter "direction == input" {cl*_req_* cl*_rsp_*}]
set cluster_outputs [get_ports -filter "direction == output" {cl*_req_* cl*_rsp_*}]
set_input_delay {*}$core_clock -max 400 $cluster_inputs
set_input_delay {*}$core_clock -min 0 $cluster_inputs
set_output_delay {*}$core_clock -max 400 $cluster_outputs
set_output_delay {*}$core_clock -min 0 $cluster_outputs

# L2 slice links (the slices sit across the die)
set l2_inputs [get_ports -filter "direction == input" {l2s*}]
set l2_outputs [get_ports -filter "direction == output" {l2s*}]
set_input_delay {*}$core_clock -max 550 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 550 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Ring host port
set_input_delay {*}$ring_clock -max 4000 [get_ports -filter "direction == input" {ring_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" {ring_*}]
set_output_delay {*}$ring_clock -max 4000 [get_ports -filter "direction == output" {ring_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" {ring_*}]

# Scan ports
# Chains 0 to 3 run on clk_core and chain 4 on clk_ring. They carry no functional
# data and get the same budgets as at the partitions.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

# Each chain takes the top's leaf trees in turn, from the far east end back to
# u_part0 on the west, with a lockup latch at every hop between leaf trees. A latched
# hop has half a cycle at 1 GHz, and the run from a scan input to its chain's first
# flop crosses the die. Neither carries functional data: scan_en is held low above,
# every scan flop then takes D, and the floorplan check fails if a lockup latch or a
# scan input reaches anything but scan inputs. So their setup checks are dropped in
# this mode; their hold checks stay, and the shift mode times both in full.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  # The latched hops; the latches exist only once the chains are stitched.
  set_false_path -setup -through $lockup_outputs
}
# The runs from the scan inputs to their chains' first flops
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]

# Resets
# Both reset ports are asynchronous and reach only the first stages of the reset
# synchronizers. Each is launched with its own clock so that the path is timed, and
# gets a bound of one core period and no hold check in place of the cycle. They are
# launched at the clock edge itself and not at the registers' mean arrival, because
# the bound ignores clock latency at the capture end only, and the top's tree, which
# waits for the partitions' own, is most of a period long.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# No path of the top crosses between the two clocks: the ring master and the ring
# host port run on clk_ring alone, and every crossing into clk_core lies inside a
# partition, whose own constraints bound it. The four crossing bounds that stood
# here matched no path in either mode in sign-off's exceptions check (layout T9),
# so none is set.
