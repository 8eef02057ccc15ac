proc fail_check {title items} {
  if {[llength $items] > 0} {
    set shown [lrange $items 0 19]
    error "$title: [llength $items]\n  [join $shown "\n  "]"
  }
  puts "check passed: $title"
}

proc check_constraints {} {
  with_output_to_variable summary {
    check_setup -unconstrained_endpoints -no_clock
  }
  set faults {}
  foreach line [split $summary "\n"] {
    if {[regexp -nocase {unconstrained|unclocked|no clock} $line]} {
      lappend faults [string trim $line]
    }
  }
  if {[llength $faults] > 0} {
    with_output_to_variable listing {
      check_setup -verbose -unconstrained_endpoints -no_clock
    }
    puts $listing
  }
  fail_check "unconstrained endpoints or unclocked registers" $faults
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# macros are fixed, inside the core, on the site grid, apart and turned as planned
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSite]
  set step [$site_width getWidth]
  set row_height [$site_width getHeight]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $step != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the site grid at [microns [$box xMin]] [microns [$box yMin]]"
    }
    if {[dict exists $orientations $master] && [$inst getOrient] ni [dict get $orientations $master]} {
      lappend faults "$name is turned [$inst getOrient], allowed [dict get $orientations $master]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  fail_check "illegal macros" $faults
  return [llength $macros]
}

# every supply pin is on its net, and each net's grid reaches all of them
proc check_supplies {nets} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "$net: $message"
    }
  }
  fail_check "unconnected supplies" $faults
}
