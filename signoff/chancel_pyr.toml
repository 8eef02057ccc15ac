include = "signoff/chancel_pyr.limits.toml"
design = "designs/chancel_pyr.json"

# the routed tile's views; the early run in CI points this at the placed tile's
[vars]
tile_views = "build/pyr_tile/final"

[files]
synth = "build/chancel_pyr/synth/chancel_pyr.v"
def = "build/chancel_pyr/final/chancel_pyr.def"
gds = "build/chancel_pyr/final/chancel_pyr.gds"

[[mode]]
name = "func"
sdc = ["constraints/chancel_pyr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chancel_pyr.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the hardened tile, simulated as its RTL
[[macro]]
name = "pyr_tile"
lef = "$tile_views/pyr_tile.lef"
gds = "build/pyr_tile/final/pyr_tile.gds"
lib = { slow = "$tile_views/pyr_tile_ss.lib", typical = "$tile_views/pyr_tile_tt.lib", fast = "$tile_views/pyr_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, and the tester holds both resets still while it shifts"

# handshake and status flags from the core into the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.copy_ack*", "u_config.want_copy*", "u_config.have_copy*", "u_input.done_flag*", "u_input.error_flag*"]
reason = "single-bit levels, each through its own two-flop synchronizer in the ring node"

# copy request from the ring into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.copy_request*"]
reason = "four-phase handshake level, through a two-flop synchronizer in the configuration copy"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_frames.q", "u_ring.g_gain[*].u_gain.q", "u_ring.g_shift[*].u_shift.q", "u_ring.g_weight[*].u_weight.q"]
to = ["u_config.u_copy.q"]
reason = "the ring holds its configuration registers still while the copy request is up, and the core loads them on the synchronized request"

# the design's bench again with the stall assertions bound in; it cannot be the design's own
# bench, which runs on the netlists and may not reach inside the design
[[extra_bench]]
top = "chancel_pyr_tb"
files = ["tb/chancel_pyr_tb.sv", "tb/stall_checks.sv"]
plusargs = ["+test=conflicts", "+test=extremes", "+test=interleave", "+test=run_ahead"]

# the design's bench with a sink that raises out_ready only after it sees out_valid, which the
# interface allows; an output unit that waits for out_ready before it offers a beat hangs here
[[extra_bench]]
top = "chancel_pyr_probe_tb"
files = ["tb/chancel_pyr_tb.sv", "tb/chancel_pyr_probe_tb.sv"]
plusargs = ["+test=identity +ready_after_valid", "+test=tile_order +ready_after_valid"]
