# Encoder pipe: arrays at the side edges, datapath between them, pins on the south edge

set block [ord::get_db_block]
set die_width [lindex $die_area 2]
lassign $core_area core_left core_bottom core_right core_top
set row 0.27
set site_width 0.054

proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc array_instance {pattern} {
  set found [find_instances fakeram7_* $pattern]
  if {[llength $found] != 1} {
    stage_error "expected one array matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set color_height 46.8
set color_width 33.25
set pointer_height 6.0
set pointer_width 14.63

# West column: sector buffer at the top, even color array below it, even pointer array below that.
# Mirrored so that their pins, on the macro's left edge, face the datapath.
set sector_y [snap [expr {$core_top - $color_height}] $row]
set color_y [snap [expr {$sector_y - $array_gap - $color_height}] $row]
set pointer_y [snap [expr {$color_y - $array_gap - $pointer_height}] $row]

place_macro -macro_name [[array_instance *u_sector_buffer*] getName] -location [list $core_left $sector_y] -orientation MY
place_macro -macro_name [[array_instance *u_color_even*] getName] -location [list $core_left $color_y] -orientation MY
place_macro -macro_name [[array_instance *u_pointer_even*] getName] -location [list $core_left $pointer_y] -orientation MY

# East column: odd arrays at the same heights, pins facing west
set east_color_x [snap [expr {$core_right - $color_width}] $site_width]
set east_pointer_x [snap [expr {$core_right - $pointer_width}] $site_width]
place_macro -macro_name [[array_instance *u_color_odd*] getName] -location [list $east_color_x $color_y] -orientation R0
place_macro -macro_name [[array_instance *u_pointer_odd*] getName] -location [list $east_pointer_x $pointer_y] -orientation R0

foreach inst [find_instances fakeram7_*] {
  $inst setPlacementStatus FIRM
}

# South pins in the top's bus order, centred on the edge
set pins [read_pin_order pins/cce_pipe.south.pins]
set keep_outs [concat [strap_keep_outs $die_width] $pin_keep_outs]
set span [expr {[llength $pins] * $pin_pitch * 1.09}]
set start [expr {$pin_track_offset + round(($die_width - $span) / 2.0 / $pin_pitch) * $pin_pitch}]
set end [place_edge_pins $pins south $pin_layer $start $pin_pitch $keep_outs]
puts "floorplan: [llength $pins] south pins from $start to $end um"
if {$end > $die_width} {
  stage_error "south pins end at $end um, beyond the die's $die_width um"
}
