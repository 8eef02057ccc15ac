set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

open_stage gplace

# the scan_en tree was held through timing-driven placement; its long upper nets need repair now
unset_dont_touch [get_nets scan_en_tree_*]
unset_dont_touch [get_cells scan_en_tree_*]

estimate_parasitics -placement
buffer_ports
repair_design
repair_setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

# timing at the slow corner with ideal clocks, first as the flow sees it, then in functional mode
estimate_parasitics -placement
report_timing_summary place free
hold_test_controls
report_timing_summary place func a
report_area_summary place
report_paths place $named_paths
report_congestion place

