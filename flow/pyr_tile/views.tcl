source [file join [file dirname [file normalize [info script]]] setup.tcl]

# one corner a session; the view leaves out the driving cell, which would be counted into every arc
set ::timing_view 1
open_stage place
estimate_parasitics -placement

file mkdir [file join $build_dir views]
write_abstract_lef -bloat_occupied_layers [file join $build_dir views $level.lef]
set corner [string tolower $kit_corner]
write_timing_model -library_name ${level}_$corner [file join $build_dir views ${level}_$corner.lib]
