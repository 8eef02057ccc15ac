source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage route $clock_corners

# the global routes' estimates give way to the extracted wires
extract_kit_parasitics -for_timing
report_corner_summary eco before
if {[timing_met]} {
  puts "eco: timing is met on the extracted wires, nothing to repair"
} else {
  repair_routed eco $hold_margin
}
save_stage eco

extract_kit_parasitics -for_timing
report_corner_summary eco free a
hold_test_controls
report_corner_summary eco func a
report_route_summary eco
