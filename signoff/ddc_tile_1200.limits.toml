# Lagoon-DDC tile partition, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000-cell tile

[limits]
ir_drop_pct = 0.8              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # M1-M6, a third of M6 kept for top-level buses
top_supply_layer = "M6"

# compute clock, functional mode: 1.2 GHz rounded to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.125 GHz grade, 82.944 x 66.960 um
[[goal]]
figure = "die_area_um2"
max = 5560
