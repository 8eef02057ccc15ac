# Timing view of a level's routed layout at one corner (FLOW_CORNER), and its abstract with the
# slow corner. Each corner runs in a session of its own: with several loaded, the fast view would
# take the slow corner's clock-to-output and hide hold misses in the level above.
# The setup of the level is sourced first.

# the SDC's driving cells are left out, since the model would count them into every arc
set ::timing_view 1
set ::clock_tree_built 1
set final_dir [file join $build_dir final]

set_thread_count $threads
read_kit $macro_lefs $macro_libs
read_db [file join $final_dir $level.odb]
read_constraints
set_propagated_clock [all_clocks]

# the level above derates the model's arcs with its own constraints, so the model is written
# without this level's derates, which would count twice
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
set_kit_parasitics
read_spef [file join $final_dir $level.spef]

set corner [string tolower $kit_corner]
write_timing_model -library_name ${level}_$corner [file join $final_dir ${level}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $final_dir $level.lef]
}
