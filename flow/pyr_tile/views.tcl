source [file join [file dirname [file normalize [info script]]] setup.tcl]

# the view leaves out the driving cell, which would be counted into every arc
set ::timing_view 1
open_stage place
estimate_parasitics -placement

file mkdir [file join $build_dir views]
write_abstract_lef -bloat_occupied_layers [file join $build_dir views $level.lef]
write_timing_model -library_name ${level}_ss [file join $build_dir views ${level}_ss.lib]
