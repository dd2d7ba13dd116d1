# Tile: forward kinematics, tree walk and sphere-box test units; eight copies at the engine top.

kind = "block"
kit = "asap7"

# Ceiling on the tile's synthesized cells: twice the planned 36,000.
cells = 72000

[limits]
# Static drop is linear in current, so 0.8% at 1.25 times the power virus is 0.64% at the virus itself.
# The top's share is 2.2%, for at most 3% per rail at any cell of the engine.
ir_drop_pct = 0.64

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: square at 68% utilisation, 108.00 x 108.00 um.
[[goal]]
figure = "die_area_um2"
max = 11664
