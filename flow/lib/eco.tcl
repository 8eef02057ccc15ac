# worst setup in functional mode and worst hold with scan_en free, over the loaded corners, as
# the repairs take them
proc worst_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup {}
  foreach scene [sta::scenes] {
    lappend setup [sta::worst_slack -max -corner [$scene name]]
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
  set hold {}
  foreach scene [sta::scenes] {
    lappend hold [sta::worst_slack -min -corner [$scene name]]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# nets with a pin over its slew, capacitance or fanout limit, or within margin percent of it
proc limit_violating_nets {{margin 0}} {
  if {$margin > 0} {
    set kind {-max_count 20000}
  } else {
    set kind -violators
  }
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout {*}$kind
  }
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+) \((VIOLATED|MET)\)} $line -> name limit slack]} {
      if {$slack >= $margin / 100.0 * $limit} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne ""} {
        dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# The repair of slew and load also buffers long nets over blocks against noise, which no limit
# asks for. At the top that took 47,000 buffers and did not end on global routes, so every net
# that keeps its limits by the margin is held while the others are repaired.
proc repair_limits {{margin 0} {rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set violating [limit_violating_nets $margin]
    puts "round $round: [llength $violating] nets come within $margin% of a slew, capacitance or fanout limit"
    if {[llength $violating] == 0} {
      return
    }
    set repair {}
    foreach net $violating {
      dict set repair $net 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $repair $net]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
}

# Setup is repaired in functional mode, with scan_en at 0 beside test_mode, which the constraints
# hold at 0 already; scan_en is free again for the hold repair of the shift paths.
proc repair_setup {{margin 0}} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $margin
  unset_case_analysis [get_ports scan_en]
}

# Hold is repaired with the test controls free, so both the functional and the shift paths are
# covered. Both modes hold test_mode and scan_en constant, so paths from those ports need none.
proc repair_hold {margin} {
  set_false_path -hold -from [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin $margin
}

# A repair round on the routed design repairs only what fails: cells move only where they must,
# and the touched nets are routed again.
proc repair_routed {stage hold_margin} {
  global kit_fill_cells
  lassign [worst_slacks] setup hold
  remove_fillers
  global_route -start_incremental
  repair_limits
  if {$setup < 0} {
    repair_setup
  }
  if {$hold < 0} {
    repair_hold $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $kit_fill_cells
  check_placement -verbose
  detailed_route -output_drc [report_file ${stage}_drc.rpt]
}
