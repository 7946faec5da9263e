# Block top-level ECO settings, read by the ECO stage

set eco_slew_margin 10
set eco_setup_margin 5

# Clock drivers as in the pipe: top D's leaf buffers saw 85 to 88 ps at SS on the extracted wires.
# After thirty resizes repair_design stopped on an inconsistent parasitics state (EST-0104), so
# the wires are estimated and the route stage's extraction read again, as at the start of the stage.
set eco_clock_slew_target 75.0

# The pipe clock chain keeps its drivers. A resized driver's net is routed again, and on top H the
# incremental global route sent pipe 4's resized leg onto M2 and M3, which put its clock pin 60 ps
# later at FF and left 519 of its inputs short of hold.
set clock_drivers_kept {macro_clock_*}

# Hold repair aims 12 ps high. Between this round's estimate and the extraction of its routed result,
# the endpoints that hold repair worked on lost up to 17.7 ps at FF and 19.8 ps at SS on top H
# (95th percentile 9.8 and 12.1 ps), with only the changed nets routed again. At 20 ps top I's round
# put 9,590 hold buffers on 8,353 endpoints, some on setup paths, whose final stage then read
# -92.3 ps behind a hold buffer that drove a 20 fF net.
set eco_hold_margin 12

proc eco_edits {} {
  strengthen_clock_drivers $::eco_clock_slew_target $::clock_driver_ladders
  estimate_parasitics -placement
  foreach corner $::repair_corners {
    read_spef -corner [string tolower $corner] $::level_dir/route.spef
  }
}
