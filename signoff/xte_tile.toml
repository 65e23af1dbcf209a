# Seward-XTE lane tile sign-off
include = "signoff/xte_tile.limits.toml"
design = "designs/xte_tile.json"
patience = 2

[files]
synth = "build/xte_tile/synth/synth.v"
def = "build/xte_tile/final/final.def"
gds = "build/xte_tile/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xte_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xte_tile.sdc"]

# Register fanout limit
[timing]
max_fanout = 24

# Port budgets, 60% of the period outside the tile
[[timing.port]]
name = ["feed_*", "drain_*", "cfg_*", "rst_n", "scan_*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The bench runs the tile inside the top's RTL, which holds the SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[power]
workload = "test=workload"
