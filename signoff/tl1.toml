# OLONGAPO-TL1 sign-off configuration

include = "signoff/tl1.limits.toml"
design = "design.json"

[files]
synth = "build/tl1/synth/tl1_synth.v"
odb = "build/tl1/final/tl1_final.odb"
gds = "build/tl1/final/tl1_final.gds"

# Macros with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tl1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# Scan ports in functional mode, where scan_en holds them out of every path
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# Shift mode, at 5 ns from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
