include = "signoff/pisanite_cva_1200.limits.toml"
design = "design_1200.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

# The 1.2 GHz grade of revision A: revision A's RTL, bench, pins and outline
# implemented for a 1.2 GHz core clock and a 600 MHz AXI clock. The layout
# folder can be pointed at a copy with -D layout=FOLDER.
[vars]
layout = "build/g1200"

[files]
synth = "$layout/synth/pisanite_cva.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# PORT BUDGETS
# The interrupt is timed as the AXI4-Lite outputs it sits beside.
[[timing.port]]
name = ["irq"]
modes = ["func*"]
output_ns = [0.0, 0.750]

# Scan outputs carry nothing in functional use and get half a period,
# rounded up.
[[timing.port]]
name = ["scan_out*"]
modes = ["func*"]
output_ns = [0.0, 0.417]

# Scan shift gives the tester half of its 10 ns period on every port.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# STRUCTURE
# The register file ignores address bits 1 and 0, and every writable field
# lies in bits 4 to 0, so these inputs drive nothing.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]",
    "s_axi_awaddr[1]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
    "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
    "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
    "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
    "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
    "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
    "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
    "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
    "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
    "s_axi_wstrb[3]"]
reason = "the interface ignores AXI address bits 1 and 0, and all writable register fields sit in write data bits 4 to 0 under wstrb[0]"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each asynchronous reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["scan_shift"]
reason = "test_mode hands both reset pins straight to the logic, around the synchronizers, for the tester"

# POWER
[power]
workload = "test=workload"

# The tile takes 1% of the specification's 3% static drop per rail, and the
# SoC grid above it the other 2%. A goal holds it, since the included limits
# already set the bar.
[[goal]]
figure = "ir_drop_pct"
max = 1

# FAULTS
# dp_busy without the packer's output valids: a job that ends with an output
# beat is taken as idle one edge early. The data stay right and only the
# schedule moves, which the workload run's schedule check sees.
[[fault]]
patch = "tests/faults/dp_busy_and.patch"
fails = "bench:run/test=workload"
