set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_micron [$block getDbUnitsPerMicron]

proc lef_number {dbu} {
  regsub {\.?0+$} [format %.3f [expr {double($dbu) / $::dbu_per_micron}]] {}
}

proc lef_rect {indent rect} {
  return "$indent[join [concat RECT {{}} [lmap value $rect {lef_number $value}]]] ;"
}

# the parts of a rectangle outside a hole
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$y0 < $hy0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$y1 > $hy1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set my0 [expr {max($y0, $hy0)}]
  set my1 [expr {min($y1, $hy1)}]
  if {$x0 < $hx0} {
    lappend pieces [list $x0 $my0 $hx0 $my1]
  }
  if {$x1 > $hx1} {
    lappend pieces [list $hx1 $my0 $x1 $my1]
  }
  return $pieces
}

# notch: the die corner that the floorplan blocked, on each notch layer
# M1 and M2 are blocked from 0.054 um further in, since the rails along the notch's south edge
# reach 9 nm into it, so their obstructions keep that strip.
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set notch_x $die_x
set notch_y $die_y
set layer_notch [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != $die_x || [$box yMax] != $die_y} {
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni $notch_layers} {
    continue
  }
  dict set layer_notch $layer [list [$box xMin] [$box yMin] $die_x $die_y]
  set notch_x [expr {min($notch_x, [$box xMin])}]
  set notch_y [expr {min($notch_y, [$box yMin])}]
}
if {[dict size $layer_notch] != [llength $notch_layers]} {
  error "the notch is blocked on [dict keys $layer_notch], not on every layer of $notch_layers"
}
set notch [list $notch_x $notch_y $die_x $die_y]
puts "abstract: notch from [lef_number $notch_x] [lef_number $notch_y] to [lef_number $die_x] [lef_number $die_y]"

# The straps that cross the notch on M8 and M9 are written as shapes of the supply pins, not as
# obstructions, since the engine placed under them takes its supply from them.
set straps [dict create]
foreach net_name $kit_supply_nets {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[subtract $rect $notch] ne [list $rect]} {
        dict lappend straps $net_name [[$box getTechLayer] getName] $rect
      }
    }
  }
}

# pins that face the notch across the pin gap get an opening from the pin to the notch, as wide
# as the pin and the layer's spacing on each side, so the engine's wires can reach them
set openings [dict create]
set reach [expr {round(($notch_pin_gap + 0.1) * $dbu_per_micron)}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $layer_notch $layer]} {
        continue
      }
      set space [[$tech findLayer $layer] getSpacing]
      lassign [dict get $layer_notch $layer] edge_x edge_y
      if {[$box xMin] >= $edge_x && [$box yMax] <= $edge_y && [$box yMax] > $edge_y - $reach} {
        dict lappend openings $layer [list [expr {[$box xMin] - $space}] [$box yMin] \
          [expr {[$box xMax] + $space}] $edge_y]
      } elseif {[$box yMin] >= $edge_y && [$box xMax] <= $edge_x && [$box xMax] > $edge_x - $reach} {
        dict lappend openings $layer [list [$box xMin] [expr {[$box yMin] - $space}] $edge_x \
          [expr {[$box yMax] + $space}]]
      }
    }
  }
}
foreach layer [dict keys $openings] {
  puts "abstract: [llength [dict get $openings $layer]] pin openings on $layer"
}

set lef_file [file join $view_dir $level.lef]
set channel [open $lef_file r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# supply pins: the straps over the notch that the pin lacks
set output {}
set pin {}
set port {}
set added 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {$line eq "  END $pin"} {
    set pin {}
  }
  if {[dict exists $straps $pin]} {
    if {$line eq "    PORT"} {
      set port {}
    } elseif {$line eq "    END"} {
      set missing [dict create]
      foreach {layer rect} [dict get $straps $pin] {
        if {[string first [lef_rect "" $rect] [join $port "\n"]] < 0} {
          dict lappend missing $layer $rect
        }
      }
      dict for {layer rects} $missing {
        lappend output "      LAYER $layer ;"
        foreach rect $rects {
          lappend output [lef_rect "        " $rect]
          incr added
        }
      }
    } else {
      lappend port $line
    }
  }
  lappend output $line
}
puts "abstract: $added strap shapes added to the supply pins"

# obstructions: each rectangle less its layer's notch and pin openings, then the L as the outline
# The outline is written last, because a reader whose technology LEF has no OVERLAP layer (the
# kit's has it commented out) drops every obstruction that follows it.
set lines $output
set output {}
set in_obs 0
set count 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "  END"} {
    set in_obs 0
    lappend output "    LAYER OVERLAP ;"
    lappend output "     POLYGON  [join [lmap value [list 0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y \
      $notch_x $die_y 0 $die_y] {lef_number $value}]] ;"
  } elseif {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    lappend output $line
    set holes [concat [list [expr {[dict exists $layer_notch $layer] ? [dict get $layer_notch $layer] : $notch}]] \
      [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]]
    continue
  } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu_per_micron)}}]]
    foreach hole $holes {
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
    }
    foreach piece $pieces {
      lappend output [lef_rect "     " $piece]
      incr count
    }
    continue
  }
  lappend output $line
}
puts "abstract: $count obstruction rectangles outside the notch"

set channel [open $lef_file.new w]
puts $channel [join $output "\n"]
close $channel
file rename -force $lef_file.new $lef_file
