# pyr_tile: one of the twelve identical tiles, hardened once and placed twelve times
kind = "block"
kit = "asap7"

# planned 24,000 cells a tile; the ceiling is twice that
cells = 48000

# the static drop budget of 3% a rail is shared: 1% inside the tile, 2% in the top's grid
[limits]
ir_drop_pct = 1.0

# tiles route on M1-M5 only, so the top can cross them on M6 and M7
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze: the tile's core at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6464
