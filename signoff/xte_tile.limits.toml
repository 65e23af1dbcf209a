# Seward-XTE lane tile: the specification's limits
kind = "block"
kit = "asap7"

# planned size 24,000 cells, held at twice that
cells = 48000

[limits]
# the tile's share of the 3% static drop
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze: 58% utilization at the floorplan, 78.732 x 78.840 um
[[goal]]
figure = "die_area_um2"
max = 6208
