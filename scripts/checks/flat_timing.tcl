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

# stall and broadcast paths into every tile
set stall_decision [get_cells [env_value CHECKS_STALL_DECISION u_stall.stall*]]
set broadcast_root [get_cells [env_value CHECKS_BROADCAST_ROOT u_broadcast.*]]
set tile_stall [env_value CHECKS_TILE_STALL stall_q*]
set tile_gate_enable [env_value CHECKS_TILE_GATE_ENABLE */ENA]
if {[llength $stall_decision] == 0 || [llength $broadcast_root] == 0} {
  fail "no stall decision or broadcast root registers found"
}

# the top's own copies of the stall register and its gates come first
set top_copies [get_cells -quiet [env_value CHECKS_TOP_STALL *stall_copy*]]
set top_gate_pins [get_pins -quiet $tile_gate_enable]

puts [format "flat-timing: %-18s %-6s %17s %17s %17s" tile corner \
  "stall in (s/h)" "stall gates (s/h)" "broadcast (s/h)"]
foreach tile [concat top $tiles] {
  if {$tile eq "top"} {
    set stall_register $top_copies
    set gate_pins $top_gate_pins
    set groups {stall_in stall_gates}
  } else {
    set prefix [escape $tile]
    set stall_register [get_cells -quiet $prefix/$tile_stall]
    set gate_pins [get_pins -quiet $prefix/$tile_gate_enable]
    set broadcast_pins [get_pins -quiet $prefix/bc_*]
    set groups {stall_in stall_gates broadcast}
    if {[llength $broadcast_pins] == 0} {
      fail "$tile: broadcast pins not found"
      continue
    }
  }
  if {[llength $stall_register] == 0 || [llength $gate_pins] == 0} {
    fail "$tile: stall register or gate enables not found"
    continue
  }
  foreach corner {ss ff} {
    set row {}
    foreach group {stall_in stall_gates broadcast} {
      if {$group ni $groups} {
        lappend row -
        continue
      }
      switch $group {
        stall_in {set path_args [list -from $stall_decision -to $stall_register]}
        stall_gates {set path_args [list -from $stall_register -to $gate_pins]}
        broadcast {set path_args [list -from $broadcast_root -through $broadcast_pins]}
      }
      set pair {}
      foreach delay {max min} {
        set slack [worst $corner $delay {*}$path_args]
        lappend pair [show $slack]
        if {$slack eq ""} {
          fail "$tile $corner $group $delay: no path"
        } elseif {$slack < 0} {
          fail "$tile $corner $group $delay: slack [show $slack] ps"
        }
      }
      lappend row [join $pair /]
    }
    puts [format "flat-timing: %-18s %-6s %17s %17s %17s" $tile $corner {*}$row]
  }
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
set basis "parasitics $parasitics_kind, clocks $clock_mode"
if {[llength $failures] == 0} {
  puts "FLAT-TIMING PASS $figures; $basis"
} else {
  puts "FLAT-TIMING FAIL [llength $failures] misses ($figures); first: [lindex $failures 0]; $basis"
}
