source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage place $clock_corners

# the banks join the register tree after it is built, so they are clocked with their registers
set banks [detach_clock_pins $bank_master $bank_clock_pin]
clock_tree_synthesis -buf_list $kit_clock_buffer -root_buf $kit_clock_buffer \
  -max_skew $clock_max_skew
attach_clock_pins $banks [expr {$macro_halo + 1.0}] [lindex $clock_corners 0] $bank_clock_choices
report_cts -out_file [report_file clock_cts.rpt]

# Each tile takes its clock a few buffers after the tree's leaf. The tree clocks the tile-side
# registers about 50 ps (FF) after the tile's own flops, which cost 4,300 hold buffers on the tile
# outputs at release 1.0, and the later clock gives the broadcast into the tiles that much more time.
for {set index 0} {$index < $tiles} {incr index} {
  set pin [get_pins g_tile\[$index\].u_tile/clk]
  for {set stage 0} {$stage < $tile_clock_delay} {incr stage} {
    insert_buffer -buffer_cell $tile_clock_delay_cell -load_pins $pin \
      -buffer_name tile_clock_delay_${index}_$stage -net_name tile_clock_${index}_$stage
  }
}

set chain_ports {}
for {set chain 0} {$chain <= $scan_ring_chain} {incr chain} {
  lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
}
set tile_chains {}
for {set index 0} {$index < $tiles} {incr index} {
  set tile [[ord::get_db_block] findInst g_tile\[$index\].u_tile]
  for {set bit 0} {$bit < $scan_tile_chains} {incr bit} {
    lappend tile_chains $tile scan_in\[$bit\] scan_out\[$bit\]
  }
}
puts "scan flops ordered by clock leaf: [order_chains_by_leaf $chain_ports $tile_chains]"
puts "idle repeaters removed: [remove_idle_repeaters]"

# port budgets follow the tree once it stands
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_limits
repair_setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

save_stage clock

estimate_parasitics -placement
report_corner_summary clock free
hold_test_controls
report_corner_summary clock func a
report_clock_summary clock
report_area_summary clock
report_paths clock $named_paths
