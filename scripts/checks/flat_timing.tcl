proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_module [env_value CHECKS_TOP_MODULE chancel_pyr]
set tile_module [env_value CHECKS_TILE_MODULE pyr_tile]
set bank_module [env_value CHECKS_BANK_MODULE fakeram_256x128]
set skew_limit [env_value CHECKS_SKEW_LIMIT 100]
set parasitics_kind [env_value CHECKS_PARASITICS extracted]
set clock_mode [env_value CHECKS_CLOCKS propagated]
set mode [env_value CHECKS_MODE func]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "flat-timing: $what"
}

# slack of the worst path, or an empty string where there is none
proc worst {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc show {slack} {
  if {$slack eq ""} {
    return "none"
  }
  return [format "%.1f" $slack]
}

proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# libraries of both corners
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [env_value CHECKS_LIBS_[string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# the hierarchy, with every tile instance as its netlist
read_verilog $::env(CHECKS_TILE_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
# sta keeps the hierarchy without being asked, and has no -hier
if {[catch {link_design -hier $top_module}]} {
  link_design $top_module
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $tile_module} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
puts "flat-timing: $top_module with [llength $tiles] instances of $tile_module as netlists"

# parasitics of each level
set top_spef [env_value CHECKS_TOP_SPEF]
set tile_spef [env_value CHECKS_TILE_SPEF]
if {$top_spef eq "" || $tile_spef eq ""} {
  set parasitics_kind none
} else {
  # read once for each corner: read once, the fast corner's hold came out a few ps off
  foreach corner {ss ff} {
    read_spef -corner $corner $top_spef
    foreach tile $tiles {
      read_spef -corner $corner -path $tile $tile_spef
    }
  }
}
puts "flat-timing: parasitics $parasitics_kind"

# the port budgets count from the mean clock arrival of the built tree, which the SDC
# finds only when told that the tree is built
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECKS_SDC)
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat-timing: clocks $clock_mode"
puts "flat-timing: mode $mode, constraints $::env(CHECKS_SDC)"

# worst setup and hold overall
set summary {}
foreach corner {ss ff} {
  foreach delay {max min} check {setup hold} {
    set slack [worst $corner $delay]
    puts [format "flat-timing: %s %-5s worst %s ps" $corner $check [show $slack]]
    lappend summary "$corner $check [show $slack]"
    if {$slack eq ""} {
      fail "$corner $check: no path timed"
    } elseif {$slack < 0} {
      fail "$corner $check: worst slack [show $slack] ps"
    }
    # the worst path in full, clock branches included, for the record
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
  }
}

# worst path of a group in every instance, with the worst over the instances kept
# for the record
proc group_slack {tile corner group delay path_args} {
  global group_worst
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$path_args]
  set slack ""
  set where ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  set key "$group $corner $delay"
  if {$slack ne "" && (![dict exists $group_worst $key] || $slack < [lindex [dict get $group_worst $key] 0])} {
    dict set group_worst $key [list $slack $tile $where]
  }
  return $slack
}

proc group_row {tile corner groups path_table} {
  set row {}
  foreach group $groups {
    if {![dict exists $path_table $group]} {
      continue
    }
    set pair {}
    foreach delay {max min} {
      set slack [group_slack $tile $corner $group $delay [dict get $path_table $group]]
      lappend pair [show $slack]
      if {$slack eq ""} {
        fail "$tile $corner $group $delay: no path"
      } elseif {$slack < 0} {
        fail "$tile $corner $group $delay: slack [show $slack] ps"
      }
    }
    lappend row $group [join $pair /]
  }
  puts "flat-timing: row $tile $corner $row"
}

proc tile_number {tile} {
  if {![regexp {\[([0-9]+)\]} $tile -> number]} {
    return ""
  }
  return $number
}

set group_worst {}

if {$mode eq "func"} {
  # stall and broadcast paths into every tile
  set stall_decision [get_cells [env_value CHECKS_STALL_DECISION u_stall.stall*]]
  set broadcast_root [get_cells [env_value CHECKS_BROADCAST_ROOT u_broadcast.*]]
  set tile_stall [env_value CHECKS_TILE_STALL stall_q*]
  set tile_gate_enable [env_value CHECKS_TILE_GATE_ENABLE */ENA]
  if {[llength $stall_decision] == 0 || [llength $broadcast_root] == 0} {
    fail "no stall decision or broadcast root registers found"
  }

  # The top's copy of the stall register facing a tile sits in the tile's crossbar group,
  # and enables the group's frozen gate and the gates of the tile's port. %g is the group
  # and %s the slot, tile t being slot t mod 3 of group t div 3.
  set group_tiles [env_value CHECKS_GROUP_TILES 3]
  set facing_copy [env_value CHECKS_FACING_COPY {g_group\[%g\].u_group.u_stall_gate.stall_copy*}]
  set facing_gates [env_value CHECKS_FACING_GATES \
    {g_group\[%g\].u_group.u_stall_gate.* g_group\[%g\].u_group.g_port\[%s\].u_port.*}]

  set top_copies [get_cells -quiet [env_value CHECKS_TOP_STALL *stall_copy*]]
  set top_gate_pins [get_pins -quiet $tile_gate_enable]

  set groups {stall_in copy_gates tile_gates broadcast}
  foreach tile [concat top $tiles] {
    if {$tile eq "top"} {
      if {[llength $top_copies] == 0 || [llength $top_gate_pins] == 0} {
        fail "top: stall copies or gate enables not found"
        continue
      }
      set path_table [dict create \
        stall_in [list -from $stall_decision -to $top_copies] \
        copy_gates [list -from $top_copies -to $top_gate_pins]]
    } else {
      set prefix [escape $tile]
      set number [tile_number $tile]
      set names [list %g [expr {$number / $group_tiles}] %s [expr {$number % $group_tiles}]]
      set stall_register [get_cells -quiet $prefix/$tile_stall]
      set gate_pins [get_pins -quiet $prefix/$tile_gate_enable]
      set broadcast_pins [get_pins -quiet $prefix/bc_*]
      set copy [get_cells -quiet [string map $names $facing_copy]]
      set copy_gate_pins {}
      foreach pattern [string map $names $facing_gates] {
        foreach cell [get_cells -quiet $pattern] {
          set copy_gate_pins [concat $copy_gate_pins [get_pins -quiet -of_objects $cell -filter "name == ENA"]]
        }
      }
      if {$number eq "" || [llength $stall_register] == 0 || [llength $gate_pins] == 0 ||
          [llength $broadcast_pins] == 0 || [llength $copy] == 0 || [llength $copy_gate_pins] == 0} {
        fail "$tile: stall register, gate enables, broadcast pins or facing stall copy not found"
        continue
      }
      set path_table [dict create \
        stall_in [list -from $stall_decision -to $stall_register] \
        copy_gates [list -from $copy -to $copy_gate_pins] \
        tile_gates [list -from $stall_register -to $gate_pins] \
        broadcast [list -from $broadcast_root -through $broadcast_pins]]
    }
    foreach corner {ss ff} {
      group_row $tile $corner $groups $path_table
    }
  }
} else {
  # chain crossings at every tile's edge, with the test controls held as the SDC holds them
  set scan_inputs [env_value CHECKS_TILE_SCAN_IN scan_in*]
  set scan_outputs [env_value CHECKS_TILE_SCAN_OUT scan_out*]
  set controls [env_value CHECKS_TEST_CONTROLS {scan_en test_mode}]
  set control_ports {}
  foreach control $controls {
    set port [get_ports -quiet $control]
    if {[llength $port] == 0} {
      fail "no port $control"
    }
    lappend control_ports $port
  }
  set path_tables {}
  foreach tile $tiles {
    set prefix [escape $tile]
    set in_pins [get_pins -quiet $prefix/$scan_inputs]
    set out_pins [get_pins -quiet $prefix/$scan_outputs]
    if {[llength $in_pins] == 0 || [llength $out_pins] == 0} {
      fail "$tile: scan pins not found"
      continue
    }
    set path_table [dict create scan_in [list -through $in_pins] scan_out [list -through $out_pins]]
    # A control reaches the tile's registers through any input pin: test_mode has no load in
    # the tile and gets there through the top's reset bypass, on the tile's reset pin.
    set input_pins [get_pins -quiet $prefix/* -filter "direction == input"]
    foreach control $controls port $control_ports {
      dict set path_table $control [list -from $port -through $input_pins]
    }
    dict set path_tables $tile $path_table
  }

  foreach tile $tiles {
    if {![dict exists $path_tables $tile]} {
      continue
    }
    foreach corner {ss ff} {
      group_row $tile $corner {scan_in scan_out} [dict get $path_tables $tile]
    }
  }

  # The tile's own shift constraints hold the same controls at 1 on its pins. The top's
  # constants must arrive there, so that no path is left through those pins.
  foreach tile $tiles {
    foreach control $controls {
      set pin [get_pins -quiet [escape $tile]/$control]
      if {[llength $pin] > 0 && [llength [find_timing_paths -through $pin -path_delay min_max]] > 0} {
        fail "$tile: $control is not held at its constant inside the tile"
      }
    }
  }

  # A constant has no path, so the controls are freed for their own crossings, as the layout
  # flow frees them for its repair. Their paths then carry the SDC's port budgets.
  unset_case_analysis [concat {*}$control_ports]
  puts "flat-timing: case analysis lifted on [join $controls {, }] for their crossings"
  foreach tile $tiles {
    if {![dict exists $path_tables $tile]} {
      continue
    }
    foreach corner {ss ff} {
      group_row $tile $corner $controls [dict get $path_tables $tile]
    }
  }
}

foreach key [lsort [dict keys $group_worst]] {
  lassign [dict get $group_worst $key] slack tile where
  lassign $key group corner delay
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "flat-timing: group worst %s %s %s %.1f ps in %s, %s" $group $corner $check $slack $tile $where]
}

# core clock arrival at every flop and bank clock pin
# Derates come off first, so the spread is that of the tree alone. A pin's
# late arrival is its slow-corner arrival and its early one the fast corner's,
# since the fast corner is the earlier at every pin.
set skews {}
if {$clock_mode ne "propagated"} {
  fail "skew not measured: ideal clocks, there is no clock tree yet"
  set skews {ss none ff none}
} else {
  unset_timing_derate
  set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
  set banks 0
  foreach bank [get_cells -hierarchical *] {
    if {[get_property $bank ref_name] eq $bank_module} {
      incr banks
      set clock_pins [concat $clock_pins [get_pins -of_objects $bank -filter "direction == input && name == clk"]]
    }
  }
  puts "flat-timing: $banks banks among the clock pins"
  foreach corner {ss ff} property {arrival_max_rise arrival_min_rise} {
    set earliest ""
    set latest ""
    set counted 0
    foreach pin $clock_pins {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        continue
      }
      incr counted
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {$counted == 0} {
      fail "$corner skew: no clock arrival found"
      lappend skews $corner none
      continue
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend skews $corner [format "%.1f" $spread]
    puts [format "flat-timing: %s clk arrival over %d of %d clock pins: %.1f to %.1f ps, spread %.1f ps" \
      $corner $counted [llength $clock_pins] [lindex $earliest 0] [lindex $latest 0] $spread]
    puts "flat-timing: $corner earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$counted < [llength $clock_pins]} {
      fail "$corner skew: [expr {[llength $clock_pins] - $counted}] clock pins without an arrival"
    }
    if {$spread > $skew_limit} {
      fail [format "%s skew %.1f ps over the %s ps limit" $corner $spread $skew_limit]
    }
    report_clock_latency -clock clk -corner $corner
  }
}

set figures "[join $summary {, }], skew ss [dict get $skews ss] ff [dict get $skews ff] ps"
set basis "$mode mode, parasitics $parasitics_kind, clocks $clock_mode"
if {[llength $failures] == 0} {
  puts "FLAT-TIMING PASS $figures; $basis"
} else {
  puts "FLAT-TIMING FAIL [llength $failures] misses ($figures); first: [lindex $failures 0]; $basis"
}
