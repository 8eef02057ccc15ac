proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stage_file {stage ext} {
  global build_dir
  return [file join $build_dir $stage.$ext]
}

proc report_file {name} {
  global build_dir
  file mkdir [file join $build_dir reports]
  return [file join $build_dir reports $name]
}

# warnings that read_sdc gives for names that match nothing
set unmatched_patterns {{not found} {does nothing} {matches nothing} {is empty}}

proc read_constraints {} {
  global sdc_file unmatched_patterns

  # scan_en and test_mode stay free in layout, so shift paths get hold repair
  set ::test_controls_free 1
  utl::redirectStringBegin
  read_sdc $sdc_file
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set unmatched {}
  foreach line [split $log "\n"] {
    foreach pattern $unmatched_patterns {
      if {[string first $pattern $line] >= 0} {
        lappend unmatched $line
        break
      }
    }
  }
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraints match nothing in $sdc_file:\n[join $unmatched \n]"
  }
}

proc open_stage {stage {corners {}}} {
  global macro_lefs macro_libs threads
  set_thread_count $threads
  read_kit $macro_lefs $macro_libs $corners
  read_db [stage_file $stage odb]
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_kit_parasitics
  global signal_wire_layers
  if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
  }
  restrict_cells
}

# cells added since the grid was built get their supply pins tied here
proc save_stage {stage} {
  global_connect
  file mkdir [file dirname [stage_file $stage odb]]
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}
