include = ["signoff/kitwe_mvx.limits.toml", "signoff/kitwe_mvx.bumps.toml"]
design = "designs/kitwe_mvx.json"
patience = 4

# The ECO changes no RTL, so the frozen synthesized netlist stays the reference.
[files]
synth = "build/kitwe_mvx/synth.v"
def = "build/eco/kitwe_mvx/final.def"
gds = "build/eco/kitwe_mvx/final.gds"

# The kit's corners, extracted on the kit update's rules with M1 to M7 capacitance raised by a tenth
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO starts from the frozen routed layout, written out by the ECO before its first change
# M8 and M9 carry only the power mesh, so their wires and vias must stay exactly as frozen.
[frozen]
start = "build/eco/kitwe_mvx/frozen.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the kit update may change cells, signal wires and placement, but never the top's ports, pins, outline or power mesh"

[[mode]]
name = "func"
sdc = ["constraints/kitwe_mvx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kitwe_mvx.shift.sdc"]

# Shift mode: the locked budgets cover only the functional mode.
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "noc_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The flow's copy of the register-file LEF, whose M4 supply stripes start clear of the signal pins
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lef = "build/kitwe_mvx/fakeregfile_128x64.lef"

[[macro]]
name = "kitwe_part"
lef = "build/eco/kitwe_part/kitwe_part.lef"
gds = "build/eco/kitwe_part/final.gds"
lib = { slow = "build/eco/kitwe_part/kitwe_part_SS.lib", typical = "build/eco/kitwe_part/kitwe_part_TT.lib", fast = "build/eco/kitwe_part/kitwe_part_FF.lib" }

# AXI fields that the interface fixes: ID 0, INCR bursts of 64 beats of 8 bytes, all byte lanes, 512-byte aligned addresses
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid", "m_axi_awlen", "m_axi_arlen", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst", "m_axi_wstrb", "m_axi_awaddr[0]", "m_axi_araddr[0]", "m_axi_awaddr[1]", "m_axi_araddr[1]", "m_axi_awaddr[2]", "m_axi_araddr[2]", "m_axi_awaddr[3]", "m_axi_araddr[3]", "m_axi_awaddr[4]", "m_axi_araddr[4]", "m_axi_awaddr[5]", "m_axi_araddr[5]", "m_axi_awaddr[6]", "m_axi_araddr[6]", "m_axi_awaddr[7]", "m_axi_araddr[7]", "m_axi_awaddr[8]", "m_axi_araddr[8]"]
reason = "the interface fixes these AXI fields: one ID, INCR bursts of 64 beats of 8 bytes with every byte lane, at addresses aligned to a 512-byte CTU record"

# AXI response fields that the port does not read
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_bresp", "m_axi_rid", "m_axi_rresp"]
reason = "responses are matched by order with one ID each way, and an error response is taken as done, as the interface states"

# Clock-domain crossings of the NoC port
[[crossing]]
scheme = "synchroniser"
from = ["u_noc_port.u_command_fifo.read_gray", "u_noc_port.u_command_fifo.write_gray", "u_noc_port.u_core_side.link_request", "u_noc_port.u_noc_side.link_ack", "u_noc_port.u_response_fifo.read_gray", "u_noc_port.u_response_fifo.write_gray"]
reason = "Gray-coded pointers of the burst-control FIFOs and the link request and acknowledge of the reset handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_noc_port.u_response_fifo.entry", "u_noc_port.u_command_fifo.entry"]
reason = "flip-flop FIFO words, read on the other clock only after their Gray write pointer has crossed through its synchronizer. A write pointer is cleared only once its side sees the reading side off the link, so a cleared pointer never reaches a side that still pops, and no old or unwritten word is read as new."

# Resets, released through two-stage synchronizers in each domain that they clear
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously in both clocks and released through synchronizers in core_clk and in noc_clk. The NoC side sees the assertion through two more noc_clk stages and leaves the link at the third rising edge after the fall, so a burst whose command it already holds can still start up to that edge. The core side leaves the link at its next edge and clears the command FIFO's write pointer only after the NoC side's acknowledge has dropped."

[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
modes = ["func"]
reason = "asserted asynchronously in both clocks and released through synchronizers in noc_clk and in core_clk. The AXI valid outputs drop at the first noc_clk edge after the fall and the core side leaves the link at its next core_clk edge, so no burst starts during the reset. The NoC side clears the response FIFO's write pointer only after the core side's request has dropped."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"
