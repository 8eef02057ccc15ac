source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage place $clock_corners

clock_tree_synthesis -buf_list $kit_clock_buffer -root_buf $kit_clock_buffer \
  -max_skew $clock_max_skew
report_cts -out_file [report_file clock_cts.rpt]

set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
}
puts "scan flops ordered by clock leaf: [order_chains_by_leaf $chain_ports]"
puts "idle repeaters removed: [remove_idle_repeaters]"

# port budgets follow the tree once it stands
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_limits
repair_setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

save_stage clock

estimate_parasitics -placement
report_corner_summary clock free
hold_test_controls
report_corner_summary clock func a
report_clock_summary clock
report_area_summary clock
report_paths clock $named_paths
