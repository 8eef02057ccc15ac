# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the banks have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# input and pixel streams, irq
set core_inputs [get_ports {in_valid in_data[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] irq}]
set_input_delay {*}$core_outside -max 425 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 380 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# test pins, chain 16 on the ring clock
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat test_mode scan_en $chain_inputs]]
set core_test_outputs [get_ports $chain_outputs]
set_input_delay {*}$core_outside -max 425 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 380 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$ring_outside -max 425 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 380 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# resets
# both resets assert asynchronously, so they have no input delay. Each is bounded
# by one period of its own clock, to the synchronizer clears and the port gates.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# reset assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# the commit handshake and status flags cross through two-flop synchronizers, and
# the configuration words are held stable while the synchronized commit copies
# them. One core period bounds every crossing path, so no bit arrives a cycle late.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the synchronizers make hold between the two clocks meaningless
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
