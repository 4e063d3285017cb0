# ccu_top: implementation keys, included by the top's sign-off configuration

[files]
synth = "build/ccu_top/1_synth.v"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the partitions' chains at stitching; the RTL only chains the partitions' scan ports"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the reset ports bypass their synchronizers and the tester holds them steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two flops in its own clock domain at the top and in every partition"

# The partition is hardened once and placed eight times; its views come from its own run.
[[macro]]
name = "ccu_part"
