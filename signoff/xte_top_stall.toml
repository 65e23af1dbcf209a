# Seward-XTE top sign-off with STATUS[4] stream_stalled
# The settings below the frozen table repeat those of xte_top, because included files may not override each other.
include = "signoff/xte_top.limits.toml"
name = "xte_top-stall"
design = "designs/xte_top_stall.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/xte_top_stall/synth/synth.v"
def = "build/xte_top_stall/final/final.def"
gds = "build/xte_top_stall/final/final.gds"

# The metal-only ECO against the routed top of release 1.3
[frozen]
start = "build/xte_top/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xte_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xte_top.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "xte_tile"
lef = "build/xte_tile/views/xte_tile.lef"
gds = "build/xte_tile/final/final.gds"
lib = { slow = "build/xte_tile/views/xte_tile_ss.lib", typical = "build/xte_tile/views/xte_tile_tt.lib", fast = "build/xte_tile/views/xte_tile_ff.lib" }

# Clock and reset ports
[[timing.port]]
name = ["clk", "aclk", "rst_n", "aresetn"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports, 20% of the period outside in functional mode and 40% in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "snap_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "kern_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, and the tester holds both resets steady through a shift"

[power]
workload = "test=workload"

# Coverage exclusions
[[coverage.exclude]]
module = "xte_drain"
text = ["default: begin"]
reason = "the drain state has three codes, set only by reset and by the case arms, so no input reaches the recovery arm for the fourth code"

[[coverage.exclude]]
module = "xte_regs"
text = ["default: begin"]
reason = "the write state has three codes, set only by reset and by the case arms, so no input reaches the recovery arm for the fourth code"

[[coverage.exclude]]
module = "xte_tile_drain"
text = ["if (int'(index) < TILE_WORDS) begin"]
reason = "the top's drain counter keeps drain_index within 0 to TILE_WORDS-1, so the zero read for a larger index is reached only at the tile's own pins"

# Inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are word-aligned, so address bits 1:0 are ignored, and no register has a writable bit above bit 15, so write data bits 31:16 and the strobes of bytes 2 and 3 are never read"
