source [file join [file dirname [file normalize [info script]]] setup.tcl]

set_thread_count $threads
read_kit
read_verilog $netlist
link_design $level
read_constraints
restrict_cells

# cell area once the flops are scan flops
set cell_area [scan_cell_area $scan_exclude]

# the outline is frozen at release 1.0, since the chip holds it and the top's floorplan is cut
# to it; the floorplan check holds the cell area to the planned band on it
set sites $frozen_sites
set rows $frozen_rows
set die_width [expr {$sites * $kit_site_width + 2 * $core_margin}]
set die_height [expr {$rows * $kit_row_height + 2 * $core_margin}]
puts [format "cell area %.1f um2 (%.1f%%), core %.3f x %.3f um, die %.3f x %.3f um" $cell_area [expr {100 * $cell_area / ($sites * $kit_site_width * $rows * $kit_row_height)}] \
  [expr {$sites * $kit_site_width}] [expr {$rows * $kit_row_height}] $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins where release 1.0 put them, which the chip holds
source [file join $flow_dir $level pins.tcl]

tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

puts "scan flops: [swap_scan_flops $scan_exclude]"

save_stage floorplan
