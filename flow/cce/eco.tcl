# Block top-level ECO settings, read by the ECO stage

set eco_slew_margin 10
set eco_setup_margin 5

# Every net is routed again from its guides. With only the 9,169 changed nets unrouted, the detailed
# router stopped in its third pass on a pin that it could no longer reach (DRT-1231,
# u_merge.column[1].u_column.buffer[0].present.u_landing.landing_first_reg/D) between the kept wires.
set eco_reroute_all 1

# Clock drivers as in the pipe: top D's leaf buffers saw 85 to 88 ps at SS on the extracted wires.
# After thirty resizes repair_design stopped on an inconsistent parasitics state (EST-0104), so
# the wires are estimated and the route stage's extraction read again, as at the start of the stage.
set eco_clock_slew_target 75.0

proc eco_edits {} {
  strengthen_clock_drivers $::eco_clock_slew_target $::clock_driver_ladders
  estimate_parasitics -placement
  foreach corner $::repair_corners {
    read_spef -corner [string tolower $corner] $::level_dir/route.spef
  }
}
