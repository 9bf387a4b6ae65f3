include = "signoff/fha_port.limits.toml"
design = "designs/fha_port.json"

[vars]
stage = "6_final"

[files]
synth = "build/synth/fha_port/synth.v"
def = "build/flow/fha_port/results/asap7/fha_port/base/$stage.def"
gds = "build/flow/fha_port/results/asap7/fha_port/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# in the top's RTL, which the bench builds around the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fha_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fha_port.shift.sdc"]

# port budgets of the partition, taken from the top's plan
[[timing.port]]
name = "fh_*"
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.339]

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "cs_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

[[timing.port]]
name = "gr_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "outside reset of the rx domain, asserted at any time and taken in by the rx reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "u_eb.read_side_rst_n", "u_eb.write_side_rst_n", "u_eb.u_rx_reset.stage2"]
reason = "the registered core reset, and the reset requests and acknowledges between the two sides of the elastic buffer, each through a two-stage reset synchronizer that asserts and releases on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.write_gray", "u_eb.read_gray", "u_eb.dropped_gray", "u_eb.reset_dropped_gray", "u_eb.peak_request", "u_eb.peak_acknowledge"]
gated_by = ["u_eb.write_side_rst_n", "u_eb.u_read_ack.stage2", "rst_n", "u_eb.read_side_rst_n", "u_eb.u_write_ack.stage2"]
reason = "Gray write and read pointers, Gray drop counts and the toggles that request and acknowledge the write side's peak, each through a two-stage synchronizer that is cleared only while the other side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_eb.marks*"]
reason = "frame marks, read on core_clk only below the write pointer that u_eb.u_write_sync brings across"

[[crossing]]
scheme = "qualified"
from = ["u_eb.peak_hold*", "u_eb.peak_request_clear"]
reason = "the write side's peak, taken on core_clk only once the acknowledge through u_eb.u_peak_acknowledge_sync has arrived, and the clear flag, taken on rx_clk only with the request through u_eb.u_peak_request_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after the floorplan, and chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["fh_tkeep[0]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]"]
reason = "tkeep is contiguous from bit 0, so bit 0 is set on every valid beat and carries no information; no partition register has a field in write-data bits 24 to 17"
