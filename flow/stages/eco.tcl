set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

set ::clock_tree_built 1
open_stage route $clock_corners

# the global routes' estimates give way to the extracted wires; a round reroutes the nets it
# touched, which at the top has sent a long net round a crowded channel, so a result that is worse
# than the routed database keeps that database instead
extract_kit_parasitics -for_timing
report_corner_summary eco before
lassign [worst_slacks] setup hold
set start [list $setup $hold [llength [limit_violating_nets]]]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [worst_slacks] setup hold
  if {$setup >= 0 && $hold >= 0 && [llength [limit_violating_nets]] == 0} {
    puts "eco: timing and limits are met on the extracted wires"
    break
  }
  puts "eco: repair round $round"
  repair_routed eco $hold_margin
  extract_kit_parasitics -for_timing
}
lassign [worst_slacks] setup hold
set end [list $setup $hold [llength [limit_violating_nets]]]
puts [format "eco: setup %.1f to %.1f, hold %.1f to %.1f, limits broken %d to %d" \
  [lindex $start 0] [lindex $end 0] [lindex $start 1] [lindex $end 1] [lindex $start 2] [lindex $end 2]]
if {[lindex $end 0] < min(0, [lindex $start 0]) || [lindex $end 1] < min(0, [lindex $start 1]) ||
    [lindex $end 2] > [lindex $start 2]} {
  puts "eco: the repaired database is worse, the routed one is kept"
  foreach ext {odb def} {
    file copy -force [stage_file route $ext] [stage_file eco $ext]
  }
  exit
}
save_stage eco

extract_kit_parasitics -for_timing
report_corner_summary eco free a
hold_test_controls
report_corner_summary eco func a
report_route_summary eco
