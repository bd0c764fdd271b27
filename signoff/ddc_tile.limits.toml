# Lagoon-DDC tile partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000-cell tile

[limits]
ir_drop_pct = 0.8              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # M1-M6, a third of M6 kept for top-level buses
top_supply_layer = "M6"

# compute clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: the synthesized tile at 54% starting
# utilization, 82.944 x 66.960 um
[[goal]]
figure = "die_area_um2"
max = 5560
