set level $::env(FLOW_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. $level setup.tcl]

# The layout tool's timer put the arrivals 0.05 to 0.08 ps away from OpenROAD's, which sign-off
# uses, and chose another reference pin, so this session runs in OpenROAD on the final netlist.
# One corner (FLOW_CORNER) a session, since with several loaded the helper's means mix.
set mode [setting FLOW_MODE func]
set final_dir [file join $build_dir final]
set spef [file join $final_dir ${level}_[string tolower $kit_corner].spef]
set_thread_count $threads
read_kit $macro_lefs $macro_libs
read_verilog [file join $final_dir $level.v]
link_design $level
read_spef $spef

# the constraints as sign-off reads them, with the SPEF read again after their loads
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints $level.$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# the rising edge at the register that at_mean_arrival names, early and late
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival named no register for $name: $words"
  }
  set pin [lindex $words $at+1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival of $name at [get_full_name $pin]"
  }
  lappend lines [join [list $name [get_full_name $pin] $early $late] \t]
  puts "arrivals: $name at [get_full_name $pin], $early ps early, $late ps late"
}

set out [open $::env(FLOW_ARRIVALS) w]
puts $out "# $level, $mode mode, $kit_corner"
puts $out "# clock\tregister clock pin\tearly (ps)\tlate (ps)"
puts $out [join $lines \n]
close $out
