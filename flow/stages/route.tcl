set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

set ::clock_tree_built 1
open_stage clock $clock_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file [report_file route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_summary route groute

# repair on the global routes, which are updated where cells moved; the margins cover what
# detailed routing adds, since a repair on the routed design reroutes worse at the top
global_route -start_incremental
repair_limits $route_limit_margin
repair_setup $route_setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_route_antennas

# fill before the router, which then keeps clear of the decap cells' metal
filler_placement $kit_fill_cells
check_placement -verbose

detailed_route -output_drc [report_file route_drc.rpt]
save_stage route

extract_kit_parasitics -for_timing
report_corner_summary route free a
hold_test_controls
report_corner_summary route func a
report_clock_summary route
report_area_summary route
report_paths route $named_paths
report_route_summary route
