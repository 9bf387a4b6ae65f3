include = ["signoff/fha_top.limits.toml", "signoff/fha_top.power.toml"]
design = "designs/fha_top.json"

[vars]
stage = "6_final"

[files]
synth = "build/synth/fha_top/synth.v"
def = "build/flow/fha_top/results/asap7/fha_top/base/$stage.def"
gds = "build/flow/fha_top/results/asap7/fha_top/base/6_final.gds"

[[macro]]
name = "fha_port"
lef = "build/flow/fha_port/abstract/fha_port.lef"
gds = "build/flow/fha_port/results/asap7/fha_port/base/6_final.gds"
lib = { slow = "build/flow/fha_port/abstract/fha_port_slow.lib", typical = "build/flow/fha_port/abstract/fha_port_typical.lib", fast = "build/flow/fha_port/abstract/fha_port_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fha_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fha_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted at any time and taken in by the top's reset synchronizers"

[[crossing]]
scheme = "static"
from = ["rx_rst_n*"]
modes = ["func"]
reason = "outside resets of the rx domains, which go straight to the partitions, whose own sign-off covers their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.req_level", "u_regif.ack_level"]
gated_by = ["u_core_reset_sync.stage2", "u_cfg_reset_sync.stage2"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regif.hold_write", "u_regif.hold_addr", "u_regif.hold_wdata", "u_regif.core_rdata"]
reason = "address, write data and read data, held stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs, which reach the partitions' chains and matter only in shift, while scan_en is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL wires the chains through the partitions, and the top's own flops become scan flops after the floorplan and are stitched ahead of scan_out by placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one partition to the next, open while the clock is low so that the next flop's hold is met in shift"
