source [file join [file dirname [file normalize [info script]]] .. lib plan.tcl]

set level chancel_pyr
set build_dir [file join $build_root $level]
set netlist [setting FLOW_NETLIST [file join $build_dir synth $level.v]]
set sdc_file [setting FLOW_SDC [file join $build_dir synth $level.sdc]]
set tile_views [file join $build_root pyr_tile final]
set macro_lefs [list [file join $tile_views pyr_tile.lef]]
set macro_libs [list [file join $tile_views pyr_tile_%s.lib]]

set tile_master pyr_tile
set bank_master fakeram_256x128
set tiles 12
set banks 16

# die edge to the core, and the keep-out around every macro
set core_margin 2.160
set macro_halo 2.000

# signal routing on M1-M7, power alone on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7

# the top's long nets cross the tiles on M6 and M7, so wires are estimated there rather than with
# the kit's M3-like default, which overstates their delay by about 1.6 times
set signal_wire_layers {M6 M7}

# banks in two rows of four mirrored pairs, pins facing the channel inside each pair
# the banks are 16.72 um wide, so pairs on the site grid stood 0.02 um apart, too close for their
# M4; 4 sites more leave 0.236 um
set bank_pair_gap 0.216
set bank_row_gap 0.0

# the notch keeps out cells and signal wires on every layer the engine beside it uses
set notch_layers {M1 M2 M3 M4 M5 M6 M7}
# pins of the notch on the M4 and M5 tracks, which lie 0.012 um off each 0.048 um step
set notch_pin_offset 4.044
set notch_clock_offset 0.492
set notch_pin_gap 0.100
set notch_rail_clearance 0.054
set notch_pin_step 0.384
set notch_strap_clearance 0.272

# scan: chains 0-15 on clk, each through three tile chains, and chain 16 on ring_clk
set scan_chains 16
set scan_tile_chains 4
set scan_ring_chain 16
set scan_exclude {*_sync.stage* *_sync.q*}
set scan_enable_fanout 16

# grid: M5 over the cells and banks, M6 and M7 over the tiles, M8 and M9 on top
set grid_m5 {0.120 0.072 2.976 1.500}
set grid_m6 {0.288 0.096 8.640 2.000}
set grid_m7 {0.544 0.128 10.800 3.000}
# straps of 1.6 um on M8 and M9 need 1.0 um beside a long parallel run (the LEF's spacing table),
# and their centres stay on the 0.08 um tracks
set grid_m8 {1.600 1.040 24.960 4.996}
set grid_m9 {1.600 1.040 24.960 4.996}

set place_density 0.60

set named_paths {
  stall_tiles {-from [get_cells u_stall.stall*] -to [get_pins g_tile*/stall]}
  stall_copies {-from [get_cells u_stall.stall*] -to [get_cells *stall_copy*]}
  stall_gates {-from [get_cells *stall_copy*] -to [get_pins -hierarchical */ENA]}
  broadcast {-from [get_cells u_broadcast.*] -to [get_pins g_tile*/bc_*]}
  conflict {-to [get_cells u_stall.stall*]}
}

# clock trees and hold, with the fast corner loaded beside the slow one
set clock_corners {SS FF}
set clock_max_skew 30
set hold_margin 10
set bank_clock_pin clk
set bank_clock_choices 6
set tile_clock_delay 2
set tile_clock_delay_cell BUFx4f_ASAP7_75t_L
set eco_rounds 2

# margins of the repair on global routes: percent of each slew and load limit, and ps of setup
set route_limit_margin 10
set route_setup_margin 20
