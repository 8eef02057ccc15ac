source [file join [file dirname [file normalize [info script]]] .. lib plan.tcl]

set level pyr_tile
set build_dir [file join $build_root $level]
set netlist [setting FLOW_NETLIST [file join $build_dir synth $level.v]]
set sdc_file [setting FLOW_SDC [file join $build_dir synth $level.sdc]]
set macro_lefs {}
set macro_libs {}

# die edges beyond the rows
set core_margin 0.540

# outline of release 1.0 (63.666 x 101.520 um), which the first plan sized at 58% utilization
set frozen_sites 1159
set frozen_rows 372

# routing stays on M1-M5 so the top crosses on M6 and M7
set signal_layers M2-M5
set clock_layers M4-M5

# ports on the south and west edges, from the south-west corner, on no more than pin_reach of either
set pin_reach 0.75

# scan
set scan_chains 4
set scan_exclude {}
set scan_enable_fanout 16

# grid: rails on M1 and M2, straps on M5 that the top reaches from M6
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.500

set place_density 0.65

# paths that the placement reports show by name
set named_paths {
  stall_in {-from [get_ports stall]}
  stall_gates {-from [get_cells stall_q*] -to [get_pins -hierarchical */ENA]}
}

# clock tree and hold, with the fast corner loaded beside the slow one; sign-off reads hold 3 ps
# below the flow, and flat timing of the top 4 to 6 ps below that, which the margin covers
set clock_corners {SS FF}
set clock_max_skew 30
set hold_margin 15
set eco_rounds 2

# margins of the repair on global routes: percent of each slew and load limit, and ps of setup
set route_limit_margin 10
set route_setup_margin 20
