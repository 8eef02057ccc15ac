source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage pdn

# a first placement gives the flops their places for the chains
global_placement -density $place_density

# the top's own flops by clock, in one serpentine over the die
set core_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  switch [clock_source $flop] {
    clk {lappend core_flops $flop}
    ring_clk {lappend ring_flops $flop}
    default {error "[$flop getName] has no clock port behind it"}
  }
}
set column [dbu [expr {[microns [[[ord::get_db_block] getCoreArea] dx]] / 48.0}]]
set core_parts [split_even [serpentine $core_flops $column] $scan_chains]

# chain k: tile chains 3k to 3k + 2, linked as the RTL links them, then its share of the top's
# flops, so that the tiles' scan inputs keep the RTL's drivers and equal it in equivalence
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set links {}
  for {set part 0} {$part < 3} {incr part} {
    set tile_chain [expr {3 * $chain + $part}]
    set tile [$block findInst g_tile\[[expr {$tile_chain / $scan_tile_chains}]\].u_tile]
    set bit [expr {$tile_chain % $scan_tile_chains}]
    lappend links [list $tile scan_in\[$bit\] scan_out\[$bit\]]
  }
  lappend links {*}[lindex $core_parts $chain]
  stitch_chain scan_$chain scan_in\[$chain\] scan_out\[$chain\] $links
  puts "chain $chain: [llength [lindex $core_parts $chain]] flops and three tile chains"
}
stitch_chain scan_$scan_ring_chain scan_in\[$scan_ring_chain\] scan_out\[$scan_ring_chain\] \
  [serpentine $ring_flops $column]
puts "chain $scan_ring_chain: [llength $ring_flops] flops on ring_clk"

connect_scan_enable [scan_flops] scan_en
puts "scan enable tree: [buffer_tree scan_en $kit_scan_buffer $scan_enable_fanout] levels"
set_dont_touch [get_nets scan_en_tree_*]
set_dont_touch [get_cells scan_en_tree_*]

check_constraints

# Timing-driven placement places only; its own repair of slew and load had added 35,620 buffers
# (35% of the cell area) that later stages kept, and placement's repair buffers what needs it.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

save_stage gplace
