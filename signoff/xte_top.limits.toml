# Seward-XTE top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size 9,000 cells of the top's own, as corrected after the first synthesis, held at twice that
cells = 18000

[limits]
# the top's share of the 3% static drop
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# snapshot bus from the abutting equalizer
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# kernel stream to the abutting subtraction filters
[[timing.port]]
name = "kern_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite, 900 ps of the aclk period outside the block
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# a snapshot within 1,000 core cycles
[[goal]]
figure = "bench_snapshot_cycles"
max = 1000

# outline fixed at RTL freeze: an L in a 360.72 x 360.72 um bounding box
[[goal]]
figure = "die_area_um2"
max = 130119
