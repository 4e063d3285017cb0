# Partition settings, by stage of the flow

# Floorplan
# The outline is 3:2 and was sized for 56% utilization (cells, taps and macros over
# the core) from the synthesized cell area at RTL freeze, with scan flops counted
# exactly and the share below for the clock tree and timing repair. It is frozen at
# that size (204.93 x 137.43 um) and the utilization is only reported now.
set die_width_frozen 204.930
set die_height_frozen 137.430
set late_growth 0.15
set core_margin 1.08
set macro_halo 2.0
set bank_gap 19.0
set tag_channel 10.0
set pipeline_band 20.0
set wcb_lift 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Row pieces narrower than this get no taps, so they are dropped and hold no cells
# (the tag channels). The 15 um rows between the banks of a pair stay.
set row_min_width 14.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set macro_m5_pitch 1.08
set macro_m5_offset 3.0
set tag_macro fakeregfile_64x64
set tag_m5_width 0.12
set tag_m5_spacing 0.072
set tag_m5_pitch 0.54

# Scan
set scan_pairs {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set core_chains 4
set ring_chain 4

# Placement
set signal_layers M2-M6
set clock_layers M2-M6
set place_density 0.62
set place_seed 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set max_slvt_share 0.35

# Spare cells
# Groups of tied-off gates for metal-only changes, about 1% of the logic cells. The kit
# has no 2:1 mux cell, so an AO22 with the group's inverter on its select stands in.
set spare_share 0.01
set spare_group {
    {nand2 NAND2x1_ASAP7_75t_R 2}
    {nor2 NOR2x1_ASAP7_75t_R 2}
    {inv INVx1_ASAP7_75t_R 2}
    {buf BUFx2_ASAP7_75t_R 1}
    {ao22 AO22x1_ASAP7_75t_R 1}
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_macro_halo $macro_halo
set spare_edge_keepout 0.0

# Clock tree
# Tree wires are estimated on M5, whose resistance is far below the platform's
# average, and routed on M4 to M6 to match.
set clock_wire_layer M5
set clock_route_layers M4-M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Timing repair after the tree, in ps and percent
# The hold margin covers the few ps that flat timing of the group loses against
# the partition alone, and the change from estimated to extracted wires.
set setup_margin 20
set slew_margin 10
set hold_margin 15
set hold_buffer_share 30

# Routing
set route_bottom_layer M2
set route_top_layer M6
set route_layer_adjustment 0.10
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
