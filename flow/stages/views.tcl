set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

# One corner (FLOW_CORNER) a session: with several loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses in the level above. The SDC's driving cells are
# left out, since the model would count them into every arc.
set ::timing_view 1
set ::clock_tree_built 1
set final_dir [file join $build_dir final]

# the placed tile gives early views with estimated wires, for a check of the top before routing
set view_stage [setting FLOW_VIEW_STAGE final]
if {$view_stage eq "final"} {
  set view_db [file join $final_dir $level.odb]
  set view_dir $final_dir
} else {
  set view_db [stage_file $view_stage odb]
  set view_dir [file join $build_dir views-$view_stage]
  file mkdir $view_dir
}
set_thread_count $threads
read_kit $macro_lefs $macro_libs
read_db $view_db
read_constraints
set_propagated_clock [all_clocks]

# the level above derates the model's arcs with its own constraints, so the model is written
# without this level's derates, which would count twice
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
set_kit_parasitics
if {$view_stage eq "final"} {
  read_spef [file join $final_dir $level.spef]
} else {
  estimate_parasitics -placement
}

set corner [string tolower $kit_corner]
write_timing_model -library_name ${level}_$corner [file join $view_dir ${level}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]

  # a level that is no rectangle cuts its abstract to its outline
  set outline_script [file join $flow_dir $level abstract.tcl]
  if {[file exists $outline_script]} {
    source $outline_script
  }
}
