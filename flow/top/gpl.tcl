# Port buffers and global placement of the spine and channels

source [file dirname [info script]]/read_design.tcl

# Port buffers
buffer_ports -inputs -outputs
set own_cells [llength [get_cells -filter {ref_name != ccu_part}]]
puts "cells of the top, with port buffers, taps and end caps: $own_cells"

# The spine and channels are nearly empty, so a fairly high target density keeps each group of
# port buffers and spine stages near its pins instead of spreading it over the spine. At 0.70
# the spine's east end, where both links' east stages, output registers and response holds meet
# the L2 ports, overflowed global routes by 1,360 gcell edges after repair; 0.60 left 428 with
# slack about the same, and 0.50 lost 120 ps more before repair.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Spares
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/spares.tcl

write_db $::env(RESULTS_DIR)/5_gpl.odb
