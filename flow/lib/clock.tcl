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

proc attach_clock_pins {detached} {
  set block [ord::get_db_block]
  foreach item $detached {
    lassign $item iterm root_name
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 0
    foreach net [ungated_leaf_nets [$block findNet $root_name]] {
      lassign [pin_location [iterm_driver $net]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $root_name's tree for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
  }
}
