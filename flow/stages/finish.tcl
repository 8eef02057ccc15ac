set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

set ::clock_tree_built 1
open_stage ports $clock_corners

# database, DEF and netlist before any extraction, which would drop the router's patches
set final_dir [file join $build_dir final]
file mkdir $final_dir
write_db [file join $final_dir $level.odb]
write_def [file join $final_dir $level.def]
write_verilog -remove_cells $kit_physical_cells [file join $final_dir $level.v]

extract_kit_parasitics
write_spef [file join $final_dir $level.spef]
read_spef [file join $final_dir $level.spef]

report_corner_summary finish free
hold_test_controls
report_corner_summary finish func a
report_clock_summary finish
report_area_summary finish
report_paths finish $named_paths
