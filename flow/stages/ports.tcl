set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

# The port budgets count from the register nearest the mean clock arrival. With SS and FF loaded
# together the repairs take one register for both corners, while sign-off and flat timing at FF
# alone take one that the clock can reach several ps sooner, so port paths read better in the flow.
# This stage reads FF alone and pads the port paths that would fall short of the margin there.
set ::clock_tree_built 1
open_stage eco {FF}
extract_kit_parasitics -for_timing
report_corner_summary ports before

set port_hold_margin 2.0
lassign [worst_slacks] setup hold
if {$hold < $port_hold_margin} {
  puts [format "ports: hold %.1f at FF alone, repaired to %.1f" $hold $port_hold_margin]
  remove_fillers
  global_route -start_incremental
  repair_hold $port_hold_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $kit_fill_cells
  check_placement -verbose
  detailed_route -output_drc [report_file ports_drc.rpt]
  extract_kit_parasitics -for_timing
}
save_stage ports

report_corner_summary ports after a
report_route_summary ports
