source [file join [file dirname [file normalize [info script]]] setup.tcl]

set_thread_count $threads
read_kit $macro_lefs $macro_libs
read_verilog $netlist
link_design $level
read_constraints
restrict_cells

set db [ord::get_db]
set tile [$db findMaster $tile_master]
set bank [$db findMaster $bank_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]

proc snap_x {value} {
  global kit_site_width
  return [expr {ceil($value / $kit_site_width - 1e-6) * $kit_site_width}]
}
proc snap_y {value} {
  global kit_row_height
  return [expr {ceil($value / $kit_row_height - 1e-6) * $kit_row_height}]
}

# the longest step of the grid, up to the limit, that puts an edge at base beyond it on the
# layer's tracks, so the tiles' pins lie on them
proc track_aligned {limit grid layer {base 0.0}} {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set steps [expr {int(floor($limit / $grid + 1e-6))}]
  while {$steps > 0} {
    set length [expr {$steps * $grid}]
    set tracks [expr {($base + $length) / $pitch}]
    if {abs($tracks - round($tracks)) < 1e-6} {
      return $length
    }
    incr steps -1
  }
  error "no step of $grid um up to $limit um lies on the $layer tracks"
}

# channels of at most 12 um on the site grid, with each tile on the tracks of its pins' layers
set channel_x [track_aligned $plan_channel $kit_site_width M5 $tile_width]
set channel_y [track_aligned $plan_channel $kit_row_height M4 $tile_height]

# legs of two rows of three tiles, and the bank quarter in the south-west corner; the tiles' pins
# that face the south and west die edges get a channel of their own there
set leg_width [expr {3 * $tile_width + 2 * $channel_x}]
set leg_height [expr {2 * $tile_height + $channel_y}]
set core_x0 $core_margin
set core_y0 $core_margin
set leg_x0 [expr {$core_x0 + [track_aligned $plan_channel $kit_site_width M5]}]
set leg_y0 [expr {$core_y0 + [track_aligned $plan_channel $kit_row_height M4]}]
set core_x1 [expr {$leg_x0 + 2 * $leg_width + $channel_x}]
set core_y1 [expr {$leg_y0 + 2 * $leg_height + $channel_y}]
set die_side [expr {max($core_x1, $core_y1) + $core_margin}]
set notch_x [expr {$leg_x0 + $leg_width + $channel_x}]
set notch_y [expr {$leg_y0 + $leg_height + $channel_y}]
puts [format "tile %.3f x %.3f um, legs %.3f x %.3f um, die %.3f um square, notch from %.3f %.3f" \
  $tile_width $tile_height $leg_width $leg_height $die_side $notch_x $notch_y]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_side 0 $die_side $die_side 0 $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y \
                   $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# tiles: groups 0 and 1 in the north-west leg, group 0 next to the corner; groups 2 and 3 in the
# south-east leg, group 2 to the south; slot 0 nearest the bank quarter
for {set index 0} {$index < $tiles} {incr index} {
  set group [expr {$index / 3}]
  set slot [expr {$index % 3}]
  if {$group < 2} {
    set x [expr {$leg_x0 + $slot * ($tile_width + $channel_x)}]
    set y [expr {$notch_y + ($group % 2) * ($tile_height + $channel_y)}]
  } else {
    set x [expr {$notch_x + $slot * ($tile_width + $channel_x)}]
    set y [expr {$leg_y0 + ($group % 2) * ($tile_height + $channel_y)}]
  }
  place_macro -macro_name g_tile\[$index\].u_tile -location [list $x $y] -orientation R0 -exact
}

# banks: the north row for groups 0 and 1, the south row for groups 3 and 2 from west to east;
# in each pair the west bank is mirrored so both face the channel between them. They stand in from
# the core's edges as the legs do, so each pair's channel is open at both ends.
set pair_step [expr {floor(($bank_width + $plan_channel) / $kit_site_width) * $kit_site_width}]
set pair_width [expr {$pair_step + [snap_x $bank_width] + $bank_pair_gap}]
set north_y [snap_y [expr {$leg_y0 + $bank_height + $bank_row_gap}]]
set pair_groups {0 1 3 2}
set row_y [list $north_y $north_y $leg_y0 $leg_y0]
set bank_x1 [expr {$leg_x0 + 4 * $pair_width}]
set bank_y1 [expr {$north_y + $bank_height}]
if {$bank_x1 > $leg_x0 + $leg_width || $bank_y1 > $leg_y0 + $leg_height} {
  error "the banks do not fit in the corner: [format %.3f $bank_x1] x [format %.3f $bank_y1] um"
}
for {set position 0} {$position < 4} {incr position} {
  set group [lindex $pair_groups $position]
  set y [lindex $row_y $position]
  set column [expr {$position % 2}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$leg_x0 + (2 * $column + $pair) * $pair_width}]
    set first [expr {4 * $group + 2 * $pair}]
    place_macro -macro_name g_group\[$group\].u_group.g_bank\[[expr {2 * $pair}]\].u_bank.u_ram \
      -location [list $x $y] -orientation MY -exact
    place_macro -macro_name g_group\[$group\].u_group.g_bank\[[expr {2 * $pair + 1}]\].u_bank.u_ram \
      -location [list [expr {$x + $pair_step}] $y] -orientation R0 -exact

    # the placer leaves the channel to the banks' wires, which otherwise overflow at its mouths;
    # repair may still put buffers there
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu [expr {$x + $bank_width}]] [dbu $y] \
      [dbu [expr {$x + $pair_step}]] [dbu [expr {$y + $bank_height}]]]
    $blockage setSoft
  }
}
check_macros [dict create $tile_master R0 $bank_master {R0 MY}]

# the notch takes no cells and no signal wires; on M1 and M2 it starts clear of the last rails
foreach layer $notch_layers {
  set inset [expr {$layer in {M1 M2} ? $notch_rail_clearance : 0.0}]
  create_obstruction -region [list [expr {$notch_x + $inset}] [expr {$notch_y + $inset}] $die_side $die_side] \
    -layer $layer
}

# clock at the inner corner, ring ports along the notch's south and west edges
set ring_in [concat ring_clk ring_rst_n ring_in_valid ring_in_ready \
  [lmap bit [lsort -integer [lmap p [get_ports ring_in_data*] {regsub {.*\[(\d+)\]} [get_full_name $p] {\1}}]] {set _ ring_in_data\[$bit\]}]]
set ring_out [concat ring_out_valid ring_out_ready \
  [lmap bit [lsort -integer [lmap p [get_ports ring_out_data*] {regsub {.*\[(\d+)\]} [get_full_name $p] {\1}}]] {set _ ring_out_data\[$bit\]}]]
place_pin -pin_name clk -layer M5 -location [list [expr {$notch_x + $notch_clock_offset}] [expr {$notch_y - $notch_pin_gap - 0.042}]] \
  -pin_size {0.024 0.084}
# the ring outputs on M5 keep clear of the top's M5 straps, which run up to the notch
proc clear_of_straps {x} {
  global grid_m5 core_x0 notch_strap_clearance
  lassign $grid_m5 width spacing pitch offset
  set from [expr {fmod($x - $core_x0 - $offset + $notch_strap_clearance + $width / 2, $pitch)}]
  return [expr {$from > 2 * $width + $spacing + 2 * $notch_strap_clearance}]
}
set offset $notch_pin_offset
foreach name $ring_out {
  while {![clear_of_straps [expr {$notch_x + $offset}]]} {
    set offset [expr {$offset + $notch_pin_step}]
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {$notch_x + $offset}] [expr {$notch_y - $notch_pin_gap - 0.042}]] \
    -pin_size {0.024 0.084}
  set offset [expr {$offset + $notch_pin_step}]
}
set offset $notch_pin_offset
foreach name $ring_in {
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $notch_pin_gap - 0.042}] [expr {$notch_y + $offset}]] \
    -pin_size {0.084 0.024}
  set offset [expr {$offset + $notch_pin_step}]
}

# streams: input on the south edge east of the banks, output on the west edge north of them
set south [list [format %.3f $bank_x1] [format %.3f $notch_x]]
set west [list [format %.3f $bank_y1] [format %.3f $notch_y]]
set_io_pin_constraint -pin_names [get_ports {in_* rst_n test_mode scan_en scan_in*}] \
  -region bottom:[join $south -]
set_io_pin_constraint -pin_names [get_ports {out_* irq scan_out*}] -region left:[join $west -]
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude right:* \
  -exclude bottom:0-[lindex $south 0] -exclude bottom:[lindex $south 1]-* \
  -exclude left:0-[lindex $west 0] -exclude left:[lindex $west 1]-*

tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

puts "scan flops: [swap_scan_flops $scan_exclude]"

save_stage floorplan
