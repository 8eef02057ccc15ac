source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage route $clock_corners

# the global routes' estimates give way to the extracted wires, and a new route can break
# what the round before mended
extract_kit_parasitics -for_timing
report_corner_summary eco before
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[timing_met] && [llength [limit_violating_nets]] == 0} {
    puts "eco: timing and limits are met on the extracted wires"
    break
  }
  puts "eco: repair round $round"
  repair_routed eco $hold_margin
  extract_kit_parasitics -for_timing
}
save_stage eco

extract_kit_parasitics -for_timing
report_corner_summary eco free a
hold_test_controls
report_corner_summary eco func a
report_route_summary eco
