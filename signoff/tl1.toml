# OLONGAPO-TL1 sign-off configuration

# The feed points are generated from the grid by make power-sources
include = ["signoff/tl1.limits.toml", "signoff/tl1.sources.toml", "signoff/tl1_common.toml"]
design = "design.json"

# axi_clk is clk divided by two in the compute unit, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The flow's build folder; give another with -D build=FOLDER to judge a run kept there
[vars]
build = "build/tl1"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tl1_clocks.sdc", "constraints/tl1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_shift.sdc"]

# Scan ports in functional mode, where scan_en holds them out of every path
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# Release 2.0's power target, 12% below release 1.2's 159.4 mW at SS in the bench's workload (full-16).
# 68 mW of every figure is the macros' fixed allowance under [power], which no design change recovers.
[[goal]]
figure = "power_mw"
max = 140
