proc scan_twin {master} {
  global kit_scan_twins
  if {![regexp {^(\w+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    return ""
  }
  if {![dict exists $kit_scan_twins $base]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $kit_scan_twins $base]$suffix]
}

proc is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard cell area as it will be once the flops are scan flops
proc scan_cell_area {exclude} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin ne "" && ![is_excluded [$inst getName] $exclude]} {
      set master $twin
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# the twins have more pins, so each flop is made anew under its own name
proc swap_scan_flops {exclude} {
  global kit_scan_pins
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || [is_excluded [$inst getName] $exclude]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    incr count
  }
  return $count
}

proc scan_flops {} {
  global kit_scan_pins
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm [dict get $kit_scan_pins scan_in]] ne "NULL" &&
        [$inst findITerm [dict get $kit_scan_pins scan_enable]] ne "NULL" &&
        [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc iterm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# follow a clock pin back through gates and buffers to the port that drives it
proc clock_source {inst} {
  global kit_scan_pins
  set iterm [$inst findITerm [dict get $kit_scan_pins clock]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [iterm_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: columns of the given width, up one and down the next
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_location $inst] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc split_even {items parts} {
  set total [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

proc connect_fresh {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# a chain is a list of links: a flop, or {instance scan_in scan_out} for a block's chain
proc stitch_chain {name in_port out_port links} {
  global kit_scan_pins
  set block [ord::get_db_block]
  set source [$block findBTerm $in_port]
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [new_net $in_port]
    $source connect $net
  }
  set index 0
  foreach link $links {
    if {[llength $link] == 3} {
      lassign $link inst pin_in pin_out
      set input [$inst findITerm $pin_in]
      set output [$inst findITerm $pin_out]
    } else {
      set input [$link findITerm [dict get $kit_scan_pins scan_in]]
      set output [$link findITerm [dict get $kit_scan_pins output]]
    }
    connect_fresh $input $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net ${name}_$index]
      $output connect $net
    }
    incr index
  }

  # the port's old driver, a constant, goes
  set sink [$block findBTerm $out_port]
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
    if {[llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $sink connect $net
  return [llength $links]
}

proc connect_scan_enable {flops port} {
  global kit_scan_pins
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach flop $flops {
    connect_fresh [$flop findITerm [dict get $kit_scan_pins scan_enable]] $net
  }
}

# a buffer tree by halving the loads along the longer side until each group is small
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [pin_location $load] $axis] $load]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_loads [lrange $sorted $half end] $fanout]]
}

proc buffer_tree {port buffer fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [[$block findBTerm $port] getNet]
  set level 0
  while {[llength [$root getITerms]] > $fanout} {
    set index 0
    foreach group [split_loads [$root getITerms] $fanout] {
      set sx 0
      set sy 0
      foreach load $group {
        lassign [pin_location $load] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set name ${port}_tree_${level}_$index
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      [$inst findITerm A] connect $root
      [$inst findITerm Y] connect $net
      $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr index
    }
    incr level
  }
  return $level
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT {if {[$mterm getSigType] ni {POWER GROUND}} {incr inputs}}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the next scan input behind a net, through repeaters, as {iterm-or-bterm path} where path lists
# the repeaters' input pins on the way
proc next_scan_input {net scan_inputs out_port} {
  set queue [list [list $net {}]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current path
    set queue [lrange $queue 1 end]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_port} {
        return [list $bterm $path]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [dict exists $scan_inputs [$iterm getInst] [[$iterm getMTerm] getName]]} {
        return [list $iterm $path]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [list [repeater_output [$iterm getInst]] [concat $path [list $iterm]]]
      }
    }
  }
  error "scan path from [$net getName] ends nowhere"
}

# links of a stitched chain, each {inst input output}, with the first and last hops
proc trace_chain {in_port out_port {blocks {}}} {
  global kit_scan_pins
  set scan_inputs {}
  foreach flop [scan_flops] {
    dict set scan_inputs $flop [dict get $kit_scan_pins scan_in] [dict get $kit_scan_pins output]
  }
  foreach {inst input output} $blocks {
    dict set scan_inputs $inst $input $output
  }
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set links {}
  while {1} {
    lassign [next_scan_input $net $scan_inputs $out_port] sink path
    if {[string match *dbBTerm $sink]} {
      return [list $links [concat $path [list $sink]]]
    }
    set inst [$sink getInst]
    set output [$inst findITerm [dict get $scan_inputs $inst [[$sink getMTerm] getName]]]
    lappend links [list $inst $sink $output]
    set net [$output getNet]
  }
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Of a hop from a flop to the next scan input, given as the repeaters' input pins and the input,
# the first pin from which on the repeaters drive the chain alone. A repeater that also drives
# logic stays where it is, so moving the hop changes only the chain.
proc own_hop {hop} {
  set first [expr {[llength $hop] - 1}]
  for {set index [expr {[llength $hop] - 2}]} {$index >= 0} {incr index -1} {
    set net [repeater_output [[lindex $hop $index] getInst]]
    if {[net_loads $net] != 1} {
      break
    }
    set first $index
  }
  return [lindex $hop $first]
}

proc clock_leaf {inst} {
  global kit_scan_pins
  set net [[$inst findITerm [dict get $kit_scan_pins clock]] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc remove_idle_repeaters {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_repeater $inst]} {
        continue
      }
      set net [repeater_output $inst]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# After the tree, the flops of each run between a chain's ports and block links are ordered by the
# leaf of the tree that clocks them, so neighbours in a chain share their clock path and need no
# hold buffers; the order of the leaves follows the first flop of each along the old order.
proc order_chains_by_leaf {chains {blocks {}}} {
  global kit_scan_pins
  set moved 0
  foreach {in_port out_port} $chains {
    lassign [trace_chain $in_port $out_port $blocks] links tail
    set runs {}
    set run {}
    foreach link $links {
      lassign $link inst
      if {[[$inst getMaster] isBlock]} {
        if {[llength $run] > 0} {
          lappend runs [list $run $link]
        }
        set run {}
      } else {
        lappend run $link
      }
    }
    if {[llength $run] > 0} {
      lappend runs [list $run $tail]
    }
    foreach item $runs {
      lassign $item run after
      set groups {}
      foreach link $run {
        dict lappend groups [clock_leaf [lindex $link 0]] $link
      }
      set ordered [concat {*}[dict values $groups]]
      if {$ordered eq $run} {
        continue
      }

      # the hop after the run, to a port or a block's scan input
      if {[string match *dbInst [lindex $after 0]]} {
        set input [lindex $after 1]
        lassign [next_scan_input [[lindex $run end 2] getNet] \
          [dict create [$input getInst] [list [[$input getMTerm] getName] 1]] ""] sink path
        set follower [own_hop [concat $path [list $sink]]]
      } else {
        set follower [own_hop $after]
      }
      set feed [[lindex $run 0 1] getNet]
      foreach link $run {
        [lindex $link 1] disconnect
      }
      $follower disconnect
      set net $feed
      foreach link $ordered {
        lassign $link inst input output
        $input connect $net
        set net [$output getNet]
      }
      $follower connect $net
      incr moved [llength $run]
    }
  }
  return $moved
}
