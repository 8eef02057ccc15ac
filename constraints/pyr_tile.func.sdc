# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# functional mode holds the reset bypass off; test_mode is static, and its paths to the ring
# outputs would otherwise lead the layout's repair
set_case_analysis 0 [get_ports test_mode]

# the layout flow sets test_controls_free, so that scan shift paths get hold repair
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  # functional mode holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
# timing views are written without the driver, which would be counted into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, stall, reset and read data from top registers up to 400 um away
set_input_delay {*}$outside -max 300 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# requests, credit and done to the tile-side registers along the corner
set_output_delay {*}$outside -max 260 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
