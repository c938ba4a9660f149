include = "signoff/kitwe_part.limits.toml"
design = "designs/kitwe_part.json"
patience = 3

[files]
synth = "build/kitwe_part/synth.v"
def = "build/kitwe_part/final.def"
gds = "build/kitwe_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kitwe_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kitwe_part.shift.sdc"]

# Core side: the encoder core abuts the partition's core edge.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# Top side: registered in the partition and again in the top.
[[timing.port]]
name = "ls_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cm_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The top registers each partition's reset next to its pin.
[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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

# The partition is tested inside the top, whose NoC buffers need their model too.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"
