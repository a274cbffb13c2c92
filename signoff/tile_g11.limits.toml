# Tile, 1.1 GHz speed grade: the hardened partition, placed eight times in the fabric.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 0.908
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# The outline of releases 1.x: 52% routed utilization at LUTS_PER_CLUSTER = 6, kept by the speed grade
[[goal]]
figure = "die_area_um2"
max = 7100
