# OLONGAPO-TL1 limits, 1.25 GHz speed grade

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Power and IR drop at the slow corner
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# Core and AXI4-Lite clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# West requests
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# East texels
[[timing.port]]
name = "tex_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# South L2 link
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# North AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Hit throughput and latency
[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 64

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# Outline of release 2.0, kept by the speed grade: 251.64 x 159.30 um
[[goal]]
figure = "die_area_um2"
min = 39900
max = 40100
