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
name = "*"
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
