# Lagoon-DDC top level, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 top-level cells

[limits]
ir_drop_pct = 2.2              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"               # signals on M1-M7
top_supply_layer = "M9"        # M8-M9 for power

[power.macro_mw]
fakeram_256x64 = 3.0           # 3 mW per SRAM
fakeram7_64x256 = 3.0

# compute clock, functional mode: 1.2 GHz rounded to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# fabric clock, functional mode
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# pixel stream from the near neighbour
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

# defect records, valid/ready
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

# throughput: 8 pixels per cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# 9.6 Gpixel/s at 1.2 GHz
[[goal]]
figure = "throughput_gpixel_s"
value = "bench_pixels_per_cycle / period_ns"
min = 9.6

# pixel-to-record latency, ready held high
[[goal]]
figure = "bench_latency_cycles"
max = 14

# the same latency in all eight tiles
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# the outline of the 1.125 GHz grade, 363.8 x 202.0 um
[[goal]]
figure = "die_area_um2"
max = 73500
