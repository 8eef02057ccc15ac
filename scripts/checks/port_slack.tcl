proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {what} {
  puts "port-slack: FAIL $what"
  exit 1
}

# slack of the worst path, or none
proc worst {delay args} {
  set slack none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set level $::env(CHECKS_LEVEL)
set sdc $::env(CHECKS_SDC)
set spef $::env(CHECKS_SPEF)
set helper [env_value CHECKS_HELPER 0]

# the routed level at one corner
foreach lef [env_value CHECKS_LEFS] {
  read_lef $lef
}
foreach lib [env_value CHECKS_LIBS] {
  read_liberty $lib
}
read_verilog $::env(CHECKS_NETLIST)
link_design $level
read_spef $spef

# Sign-off reads the project's constraints after the SPEF, once the tree is built, and reads the
# SPEF again, since the helper's arrivals leave the port loads unseen until then. The hand-off
# constraints are read as the chip would read them.
if {$helper} {
  set ::clock_tree_built 1
}
utl::redirectStringBegin
set read_failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$read_failed} {
  fail "cannot read $sdc: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$sdc read with a warning: $line"
  }
}
if {$helper} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  fail "$sdc loads the sign-off helper"
}
puts "port-slack: $level, [expr {$helper ? "project constraints" : "hand-off constraints"}] $sdc"

# every port but the clocks, from the inputs and to the outputs
set rows {}
foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
  set from [get_ports $port]
  lappend rows [join [list in $port [worst max -from $from] [worst min -from $from]] \t]
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
  set to [get_ports $port]
  lappend rows [join [list out $port [worst max -to $to] [worst min -to $to]] \t]
}
if {[llength $rows] == 0} {
  fail "no port in $level"
}

set out [open $::env(CHECKS_OUT).new w]
puts $out "# direction\tport\tsetup (ps)\thold (ps)"
puts $out [join $rows \n]
close $out
file rename -force $::env(CHECKS_OUT).new $::env(CHECKS_OUT)
puts "port-slack: [llength $rows] ports written to $::env(CHECKS_OUT)"
