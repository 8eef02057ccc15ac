proc is_tree_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

# pins of a macro taken off their clock net before the tree, so the tree builder does not put them
# on a tree of their own; each is hung on the register tree again afterwards
proc detach_clock_pins {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    lappend detached [list $iterm [$net getName]]
  }
  return $detached
}

# nets that reach register clock pins from the root through tree buffers alone, so no clock gate
proc ungated_leaf_nets {root} {
  global kit_scan_pins
  set clock_pin [dict get $kit_scan_pins clock]
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq $clock_pin} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc tree_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_arrival {iterm clock corner} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $name]
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {[regexp "\\($clock \\^\\) r\\s+(\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no arrival of $clock at $name"
}

# the median clock arrival at the registers of the ungated leaves, one register a leaf
proc leaf_arrival {root corner} {
  global kit_scan_pins
  set clock_pin [dict get $kit_scan_pins clock]
  set arrivals {}
  foreach net [ungated_leaf_nets [[ord::get_db_block] findNet $root]] {
    foreach iterm [$net getITerms] {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq $clock_pin} {
        lappend arrivals [clock_arrival $iterm $root $corner]
        break
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Each pin gets a buffer of its own beside it, fed like a sibling of one of the nearest leaf
# buffers of registers behind no clock gate. Of those, the one is kept that clocks the pin nearest
# the registers' median arrival. Hung on a leaf net itself, a bank was clocked 255 ps after the
# leaf, over 100 um of wire shared with five more banks, and the nearest sibling alone left the far
# banks 120 ps behind their return registers.
proc attach_clock_pins {detached offset corner choices} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set index 0
  foreach item $detached {
    lassign $item iterm root_name
    lassign [pin_location $iterm] x y
    set candidates {}
    foreach net [ungated_leaf_nets [$block findNet $root_name]] {
      set driver [iterm_driver $net]
      lassign [pin_location $driver] dx dy
      lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] [$driver getInst]]
    }
    if {[llength $candidates] == 0} {
      error "no leaf of $root_name's tree for [[$iterm getInst] getName]"
    }
    if {$index == 0} {
      set target [leaf_arrival $root_name $corner]
      puts [format "median register clock arrival of %s at %s: %.1f" $root_name $corner $target]
    }

    # the buffer stands off the pin's edge of the macro, outside its keep-out
    set macro [[$iterm getInst] getBBox]
    set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
    set leaf [lindex [lsort -integer -index 0 $candidates] 0 1]
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${root_name}_macro_buffer_$index]
    set net [odb::dbNet_create $block ${root_name}_macro_$index]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation [expr {$x + $side * [dbu $offset]}] $y
    $buffer setPlacementStatus PLACED

    set best ""
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$choices - 1}]] {
      lassign $candidate distance leaf
      set input [tree_buffer_input $buffer]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [[tree_buffer_input $leaf] getNet]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $iterm $root_name $corner] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $leaf $distance]
      }
    }
    lassign $best error leaf distance
    set input [tree_buffer_input $buffer]
    $input disconnect
    $input connect [[tree_buffer_input $leaf] getNet]
    puts [format "%s/%s beside %s, %.1f um off, %.1f ps from the median" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [microns $distance] $error]
    incr index
  }
}
