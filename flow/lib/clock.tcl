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

# Each pin gets a buffer of its own beside it, fed from the net that feeds the nearest leaf buffer
# of registers, so it is clocked like a sibling leaf. Hung on a leaf net itself, a group 3 bank
# was clocked 255 ps after the leaf, over 100 um of wire shared with five more banks.
proc attach_clock_pins {detached offset} {
  set block [ord::get_db_block]
  set index 0
  foreach item $detached {
    lassign $item iterm root_name
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 0
    foreach net [ungated_leaf_nets [$block findNet $root_name]] {
      set driver [iterm_driver $net]
      lassign [pin_location $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $root_name's tree for [[$iterm getInst] getName]"
    }

    # the buffer stands off the pin's edge of the macro, outside its keep-out
    set macro [[$iterm getInst] getBBox]
    set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
    set buffer [odb::dbInst_create $block [$best getMaster] ${root_name}_macro_buffer_$index]
    set net [odb::dbNet_create $block ${root_name}_macro_$index]
    [tree_buffer_input $buffer] connect [[tree_buffer_input $best] getNet]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation [expr {$x + $side * [dbu $offset]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s from %s, %.1f um off" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$best getName] [microns $best_distance]]
    incr index
  }
}
