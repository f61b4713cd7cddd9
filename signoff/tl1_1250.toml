# OLONGAPO-TL1 sign-off configuration, 1.25 GHz grade

# The feed points are generated from the grid by make power-sources. Both grades share the floorplan and grid.
include = ["signoff/tl1_1250.limits.toml", "signoff/tl1.sources.toml", "signoff/tl1_common.toml"]
design = "designs/tl1_1250.json"

# axi_clk is clk divided by two in the compute unit, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The flow's build folder; give another with -D build=FOLDER to judge a run kept there
[vars]
build = "build/tl1_1250"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tl1_1250_clocks.sdc", "constraints/tl1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_shift.sdc"]

# Scan ports in functional mode, where scan_en holds them out of every path
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Release 3.0's power target at 1.25 GHz. 68 mW of it is the macros' fixed allowance under [power], and the
# rest of release 2.0's 134.1 mW scales with the clock to about 141 mW, before the leakage that SLVT adds.
[[goal]]
figure = "power_mw"
max = 150
