# OLONGAPO-TL1 sign-off settings of both grades

# The level's configuration sets the build folder in [vars]
[files]
synth = "$build/synth/tl1_synth.v"
odb = "$build/final/tl1_final.odb"
gds = "$build/final/tl1_final.gds"

# Macros with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# Shift mode, at 5 ns from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin enters only the first stage of its domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode passes each reset pin straight to its domain, so that the tester holds reset during shift and capture"

# AXI4-Lite bits that no register uses
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field lies in byte 0, so only the strobe of byte 0 decides a write"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "reserved write-data bits, which no register field holds"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose codes differ in bit 1"
