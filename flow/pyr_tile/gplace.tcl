source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage pdn

# a first placement gives the flops their places for the chains
global_placement -density $place_density

# chains by location, all on clk
set flops [scan_flops]
set order [serpentine $flops [dbu [expr {[microns [[[ord::get_db_block] getCoreArea] dx]] / 16.0}]]]
set index 0
foreach chain [split_even $order $scan_chains] {
  set length [stitch_chain scan_$index scan_in\[$index\] scan_out\[$index\] $chain]
  puts "chain $index: $length flops"
  incr index
}
connect_scan_enable $flops scan_en
puts "scan enable tree: [buffer_tree scan_en $kit_scan_buffer $scan_enable_fanout] levels"
set_dont_touch [get_nets scan_en_tree_*]
set_dont_touch [get_cells scan_en_tree_*]

check_constraints

global_placement -timing_driven -density $place_density

save_stage gplace
