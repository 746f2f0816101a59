# Top-level sign-off configuration
include = "signoff/gemv_top.limits.toml"
design = "designs/gemv_top.json"
patience = 4

# Clocks of a fixed phase: aclk is clk divided by two in the SoC clock controller
related_clocks = [["clk", "aclk"]]

# Flow results and partition views; a copy of a run elsewhere can be judged with -D results=... -D views=...
[vars]
results = "build/gemv_top/results/asap7/gemv_top/base"
power_mode = "func"
power_run = "test=workload,seed=1"
views = "build/gemv_top/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_top_shift.sdc"]

# Memories and the hardened partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "gemv_part"
lef = "$views/gemv_part.lef"
gds = "build/gemv_part/results/asap7/gemv_part/base/6_final.gds"
lib = { slow = "$views/gemv_part_slow.lib", typical = "$views/gemv_part_typical.lib", fast = "$views/gemv_part_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each sampled only by its own two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, by the flow's own scripts"

# Register map: no register holds bits 17 to 30, and the slave answers only OKAY or SLVERR
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]"]
reason = "the AXI4-Lite registers are at most 17 bits wide apart from the BIST fail flag in bit 31, and both responses are OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[3]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has bits above 16, so the interface leaves s_axi_wdata[31:17] and s_axi_wstrb[3] unread"

# Scan chains through the partitions
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "mbist"]
reason = "scan data is held while scan_en is 0 and moves only in shift mode, which times it against scan_clk"

# Power and drop in func by default. The mbist variant takes the BIST run's activity:
# -D power_mode=mbist -D power_run=test=bist,seed=6 --only power,ir
[power]
mode = "$power_mode"
workload = "$power_run"
