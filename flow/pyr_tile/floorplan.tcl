source [file join [file dirname [file normalize [info script]]] setup.tcl]

set_thread_count $threads
read_kit
read_verilog $netlist
link_design $level
read_constraints
restrict_cells

# core from the cell area once the flops are scan flops
set cell_area [scan_cell_area $scan_exclude]
set core_area [expr {$cell_area / $plan_utilization}]

# three widths and two channels equal two heights and one channel, so each leg of the top is square
set width [expr {(-$plan_channel + sqrt($plan_channel * $plan_channel + 24.0 * $core_area)) / 6.0}]
set sites [expr {int(ceil(($width - 2 * $core_margin) / $kit_site_width))}]
while {1} {
  set die_width [expr {$sites * $kit_site_width + 2 * $core_margin}]
  set rows [expr {int(ceil(((3 * $die_width + $plan_channel) / 2.0 - 2 * $core_margin) / $kit_row_height))}]
  if {$sites * $kit_site_width * $rows * $kit_row_height >= $core_area} {
    break
  }
  incr sites
}
set die_height [expr {$rows * $kit_row_height + 2 * $core_margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" $cell_area \
  [expr {$sites * $kit_site_width}] [expr {$rows * $kit_row_height}] $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins near the south-west corner, half on each edge as far as the south edge allows
set pin_count [llength [[ord::get_db_block] getBTerms]]
set pin_pitch [expr {2 * 0.048}]
set needed [expr {max(2 * $pin_min_span, $pin_slack * $pin_count * $pin_pitch)}]
set south [expr {min($needed / 2.0, $pin_reach * $die_width)}]
set west [expr {$needed - $south}]
if {$west > $pin_reach * $die_height} {
  error [format "%d pins need %.1f um of edge, beyond the corner's reach" $pin_count $needed]
}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:* -exclude right:* \
  -exclude bottom:[format %.3f $south]-* -exclude left:[format %.3f $west]-*

tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

puts "scan flops: [swap_scan_flops $scan_exclude]"

save_stage floorplan
