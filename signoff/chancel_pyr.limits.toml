# chancel_pyr: the top level, with its twelve pyr_tile instances and sixteen banks
kind = "block"
kit = "asap7"

# planned 18,000 cells of the top's own; the ceiling is twice that
cells = 36000

# the static drop budget of 3% a rail is shared: 2% in the top's grid, 1% inside a tile
[limits]
ir_drop_pct = 2.0

# each 256x128 bank is taken at 5 mW for the drop analysis
[power]
macro_mw.fakeram_256x128 = 5.0

# signals on M1-M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# register ring clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# compressed input and pixel output streams; the fabric port is across the die
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]

# register ring, 2.5 ns each way on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every other port in functional mode, and the drive and load of all
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift: 30% of the 10 ns period outside the block on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: 2,100 cycles a frame with two lanes a tile, scaling inversely with the lane count
[[goal]]
figure = "lane_frame_cycles"
value = "bench_frame_cycles * bench_lanes"
max = 4200

# outline fixed at RTL freeze: the L's bounding square from tiles at 58% starting utilization and
# channels of at most 12 um, notch included; the camera subsystem fixes the die
[[goal]]
figure = "die_area_um2"
max = 209450
