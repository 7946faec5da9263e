# Block top level: pipes in two rows, logic strip along the south edge, plain channels

set block [ord::get_db_block]
lassign $die_area die_left die_bottom die_width die_height
lassign $core_area core_left core_bottom core_right core_top

# Pipes: even ones in the near row and odd ones in the far row, west to east, all R0
set pipe_master [[ord::get_db] findMaster cce_pipe]
set pipe_width [ord::dbu_to_microns [$pipe_master getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe_master getHeight]]
set near_y $strip_top
set far_y [expr {$strip_top + $pipe_height + $row_channel}]
set pipes {}
foreach inst [find_instances cce_pipe] {
  if {![regexp {pipe\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    stage_error "pipe instance [$inst getName] has no index"
  }
  set column [expr {$index / 2}]
  set x [expr {$first_pipe_x + $column * ($pipe_width + $channel)}]
  set y [expr {$index % 2 ? $far_y : $near_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  lappend pipes $inst
}
if {[llength $pipes] != $pipe_count} { stage_error "expected $pipe_count pipes, found [llength $pipes]" }
set columns [expr {$pipe_count / 2}]

# Rows only in the strip; everything above it is pipes and plain channels
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > [ord::microns_to_dbu $strip_top]} {
    odb::dbRow_destroy $row
  }
}
proc blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
set columns_end [expr {$first_pipe_x + $columns * $pipe_width + ($columns - 1) * $channel}]
blockage $core_left $strip_top $first_pipe_x $core_top
blockage $columns_end $strip_top $core_right $core_top
for {set column 0} {$column < $columns - 1} {incr column} {
  set x [expr {$first_pipe_x + ($column + 1) * $pipe_width + $column * $channel}]
  blockage $x $strip_top [expr {$x + $channel}] $core_top
}
blockage $first_pipe_x [expr {$near_y + $pipe_height}] $columns_end $far_y
blockage $first_pipe_x [expr {$far_y + $pipe_height}] $columns_end $core_top

# South pins: sector channel 0, fragment input, clock, reset and tag, sector channel 1, centred
set pins [read_pin_order pins/cce.south.pins]
set span [expr {[llength $pins] * $pin_pitch * 1.07}]
set start [expr {$pin_track_offset + round(($die_width - $span) / 2.0 / $pin_track_pitch) * $pin_track_pitch}]
set end [place_edge_pins $pins south $pin_layer $start $pin_pitch [strap_keep_outs $die_width]]
puts "floorplan: [llength $pins] south pins from $start to $end um"

# AHB-Lite on the west edge and scan on the east edge, both within the strip
set start [expr {$pin_track_offset + 42 * $pin_track_pitch}]
place_edge_pins [read_pin_order pins/cce.west.pins] west $side_pin_layer $start $side_pin_pitch
place_edge_pins [read_pin_order pins/cce.east.pins] east $side_pin_layer $start [expr {2 * $side_pin_pitch}]
