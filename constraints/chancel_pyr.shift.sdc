# scan shift clocks, one tester pin each
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# shift mode holds scan_en high and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets against the mean clock arrival, 30% of the period outside
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ring pins and chain 16 on the ring clock, the rest on the core clock; the resets below
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[16]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[16]}]
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat in_valid {in_data[*]} out_ready test_mode scan_en $chain_inputs]]
set core_outputs [get_ports [concat in_ready out_valid {out_data[*]} irq $chain_outputs]]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# test_mode takes both resets past their synchronizers to the registers' clears, and the
# tester holds both still while it shifts, as the scan shift simulation does. They assert
# asynchronously, so they have no input delay and no removal or hold check; each release
# is bounded by one period of the shift clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# reset assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# the tester runs the two clock pins without a fixed phase, and the crossings pass
# through two-flop synchronizers as in functional mode, so they keep the same bound
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the synchronizers make hold between the two clocks meaningless
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
