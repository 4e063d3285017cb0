# ccu_top: implementation keys, included by the top's sign-off configuration

# The bumps' feed points on the M9 straps are written by the power grid stage.
include = ["build/ccu_top/power_sources.toml"]

[files]
synth = "build/ccu_top/1_synth.v"
def = "build/ccu_top/11_final.def"
gds = "build/ccu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_top_shift.sdc"]

# Ports and modes that the specification's entries leave open: scan, test, clocks and
# resets, and every port in scan shift.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the partitions' chains at stitching; the RTL only chains the partitions' scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) on the scan hops between leaf trees of the top's clock and between partitions; each is clocked by the side that launches into it, so a hop holds for half a shift cycle"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_part*.rst_core_n", "u_part*.rst_ring_n"]
modes = ["func"]
reason = "each partition takes the raw resets and synchronizes them by two flops in its own clock domains; the partition's own sign-off run checks those chains"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two flops in its own clock domain at the top and in every partition"

# The partition is hardened once and placed eight times; its views come from its own
# routed database, each corner's timing view from a session of its own.
[[macro]]
name = "ccu_part"
lef = "build/ccu_part/views/ccu_part.lef"
gds = "build/ccu_part/final.gds"
lib = { SS = "build/ccu_part/views/ccu_part_SS.lib", TT = "build/ccu_part/views/ccu_part_TT.lib", FF = "build/ccu_part/views/ccu_part_FF.lib" }
