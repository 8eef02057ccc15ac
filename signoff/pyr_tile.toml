include = "signoff/pyr_tile.limits.toml"
design = "designs/pyr_tile.json"

[files]
synth = "build/pyr_tile/synth/pyr_tile.v"
def = "build/pyr_tile/final/pyr_tile.def"
gds = "build/pyr_tile/final/pyr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/pyr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyr_tile.shift.sdc"]

# port budgets from the top's paths, derived in the constraints document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift: 30% of the 10 ns period outside the tile on each side, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the top's bench reaches the banks through this model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# inputs that the tile's interface carries and the tile does not use
[[allow]]
what = "unread_input"
names = ["bc_cmd[7]", "bc_beat_data[6]", "test_mode"]
reason = "bit 7 of the command is reserved and bit 6 of a beat (start of a super-block) matters only to the top's input unit, so their input registers are swept; test_mode has no use in the tile, whose reset arrives registered from the top and whose clock gates take scan_en as test enable"

# the top's bench again with the stall assertions bound in, as at the top
[[extra_bench]]
top = "chancel_pyr_tb"
files = ["rtl/pyr_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv", "tb/chancel_pyr_tb.sv", "tb/stall_checks.sv"]
plusargs = ["+test=conflicts", "+test=extremes", "+test=interleave", "+test=run_ahead"]

# the tile alone, with read data held back across pass ends and aborts
[[extra_bench]]
top = "pyr_tile_tb"
files = ["rtl/pyr_pkg.sv", "rtl/lib/pyr_icg.sv", "rtl/tile/*.sv", "tb/pyr_tile_tb.sv"]
plusargs = ["+test=late_reads"]
