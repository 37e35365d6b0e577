# The run-time LEF copies add an antenna gate area to every input pin, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ports that the specification's table leaves out
[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 15

# The resets are bounded by set_max_delay, and their zero input delay only names a clock.
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

# In shift mode the tester drives and samples every port against scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views limit their address and mask pins to 0.04 ns, which no cell of the kit meets, so they are held to the design limit of the SDC"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets come from outside pins, are asserted asynchronously and are released through a synchronizer in each domain that they clear"

# Chain 15 holds only ring-domain flops, so its last flop drives scan_out[15] in every mode.
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
reason = "scan outputs are read only in shift mode, where every flop shifts on scan_clk; in functional mode the tester ignores them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_resp.ack"]
reason = "four-phase request and acknowledge levels between the ring node and its core-side responder"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata", "u_ring_resp.ack_rdata", "u_ring_resp.ack_err", "u_ring_resp.ack_nr"]
reason = "the requester holds these words stable from before its level changes until the other side's synchronized level answers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, so that the chain shifts without a hold race"
