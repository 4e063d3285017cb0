# ccu_part: implementation keys, included by the partition's sign-off configuration

[files]
synth = "build/ccu_part/1_synth.v"
def = "build/ccu_part/12_final.def"
gds = "build/ccu_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_part_shift.sdc"]

# Port budgets derived from the group top's: the cluster link's 400 ps plus a channel
# buffer, the clock offset to the top and the top's pessimism beyond ours, the spine's
# local hop and the offset on the L2 side, the ring's 4 ns. The first entry binds every
# port and mode; the others tighten it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.504]
output_ns = [0.0, 0.504]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.38]
load_ff = 10

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 5

[[allow]]
what = "unread_input"
names = ["cl_req_addr[0]", "cl_req_addr[1]", "cl_req_addr[2]", "cl_req_addr[3]", "cl_req_addr[4]"]
reason = "requests name a 32-byte half of a line, so the low five address bits stand in the cluster link only for its width; the store's bytes are placed by its byte mask"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped to its scan twin after the floorplan and the chains are stitched after the first global placement; the RTL only declares the scan ports"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two flops in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_request*", "u_ring_node.core_ack*", "u_core_reset.stable*"]
reason = "request and acknowledge of the ring handshake, and the core reset as the ring sees it, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_*", "u_ring_node.core_rdata*", "u_ring_node.core_rerr"]
reason = "the ring access is held stable while its request is up, and the read data and its error flag while the acknowledge is up; each side reads them only behind the synchronized handshake. The read data and its error flag are kept out of the core reset and change only when the core side serves a request. After a core reset the ring side can still see the old acknowledge for two ring cycles, and a request that the core side serves then only sets the error flag, so a capture in that window takes either the result served before the reset or an error"
