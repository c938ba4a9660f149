include = "signoff/kitwe_mvx.limits.toml"
design = "designs/kitwe_mvx.json"
patience = 4

[files]
synth = "build/kitwe_mvx/synth.v"
def = "build/kitwe_mvx/final.def"
gds = "build/kitwe_mvx/final.gds"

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
lef = "build/kitwe_part/kitwe_part.lef"
gds = "build/kitwe_part/final.gds"
lib = { slow = "build/kitwe_part/kitwe_part_SS.lib", typical = "build/kitwe_part/kitwe_part_TT.lib", fast = "build/kitwe_part/kitwe_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"
