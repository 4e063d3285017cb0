# Partition settings, by stage of the flow

# Floorplan
# The outline is 3:2 and sized for 56% utilization (cells, taps and macros over the
# core) from the synthesized cell area. Swapping to scan flops is counted exactly;
# the clock tree and timing repair are expected to add the share below.
set core_utilization 0.56
set core_aspect 1.5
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
