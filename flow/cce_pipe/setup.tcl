# Encoder pipe: outline, layers and grid

# Outline from the pipe's synthesis at 53% utilization (scripts/outline.py). The core keeps 8 sites
# and 2 rows clear of the edge, so the edge rails get their vias.
set site asap7sc7p5t
if {![file exists $level_dir/outline.tcl]} { stage_error "$level_dir/outline.tcl is missing (make outline)" }
source $level_dir/outline.tcl
set die_area $pipe_die_area
set core_area $pipe_core_area
set target_utilization 0.53
set place_density 0.60

# Every port gets a buffer of its own at its pin. Each output flop also drives logic inside the pipe,
# so without one the port net carried about 17 fF inside the pipe and the timing model, which leaves
# out that net's resistance, put the clock-to-output arcs 24 to 117 ps early at SS. The output
# buffer drives the far-row wire alone (about 30 fF over the near row on M7, 45 fF in the SDC), and
# each input is one light load at its pin. Both stand in four rows along the south edge.
set buffer_output_ports 1
set output_port_buffer BUFx6f_ASAP7_75t_L
set buffer_input_ports 1
set port_buffer_lanes 4

# Repair stops short of 70% of the core, arrays included
set repair_max_utilization 70

# Hold repair keeps a margin for the flat timing at the top, which read hold inside a block 4 to
# 6 ps worse than the block alone
set hold_margin 12

# The clock tree and global route stages repair at the slow and the fast corner together
set repair_corners {SS FF}

# The routed pipe's extracted wires read 39 ps worse on setup than global route's estimates, and
# 163 pins went over the 320 ps transition limit, so repair at global route keeps margins on both
# (the slew margin in percent of the limit).
set grt_setup_margin 40
set grt_slew_margin 20

# Routing, signals on M2 to M6 and the clock on M4 to M6
set min_routing_layer M2
set max_routing_layer M6
set clock_routing_layers M4-M6
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
# The detailed router's own limit of iterations; the pipe ended clean after five
set route_end_iteration 64
set global_route_args {}
set congestion_cuts {}

# Plain fillers of each threshold voltage, whose implant must match the row beside it.
# Decaps after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pins on the south edge, every third M5 track. A far-row pipe's nets reach it on M7 over the near
# row. At 0.096 um the 856 pins spanned 82 um, under which M7 had about 1,100 free tracks for 856
# nets, so the global router spread them over the pipe's width and ran them sideways in the row
# channel to the pins. At 0.144 um the pins span about 134 um and need under half of M7 there.
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_pitch 0.144

# No pin under the pair of M7 supply straps that the top lays on each pipe's centre line (its
# pipe_m7_strap, x 69.928 to 72.072 in the pipe), since a net could reach such a pin only sideways
set pin_keep_outs {{69.8 72.2}}

# Macro keep-out, also the row cut around each array
set macro_halo 2.0

# Scan. rst_n comes from a top-level register, so no input of the pipe is asynchronous.
set scan_chains 4
set scan_controls {scan_en}
set asynchronous_inputs {}

# Power grid: M1 and M2 rails, M5 and M6 straps; the M6 straps are the pipe's supply pins
set strap_pitch 5.4
set m5_strap {width 0.12 spacing 0.072 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 offset 0.513}

proc define_power_grid {} {
  global strap_pitch m5_strap m6_strap macro_halo
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch $strap_pitch -offset [dict get $m5_strap offset]
  add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch $strap_pitch -offset [dict get $m6_strap offset]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Arrays: their M4 supply bars meet the M5 straps
  define_pdn_grid -name arrays -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid arrays -layers {M4 M5}

  # The 6 um pointer arrays lie under a single M6 strap and three M5 straps, and sign-off read 1.6%
  # of drop at their supply against the pipe's 1.0%. Their own M5 straps at a fifth of the pitch
  # take the current off the M4 bars sooner.
  define_pdn_grid -name pointer_arrays -voltage_domains CORE -macro -cells fakeram7_64x28 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid pointer_arrays -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [expr {$strap_pitch / 5}] -offset [dict get $m5_strap offset]
  add_pdn_connect -grid pointer_arrays -layers {M4 M5}
  add_pdn_connect -grid pointer_arrays -layers {M5 M6}
}

# M5 positions that the straps take, which the south pins avoid
proc strap_keep_outs {width} {
  global strap_pitch m5_strap
  set start [expr {[dict get $m5_strap offset] - 0.06}]
  set end [expr {[dict get $m5_strap offset] + 2 * [dict get $m5_strap width] + [dict get $m5_strap spacing] + 0.06}]
  set intervals {}
  for {set x 0} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    lappend intervals [list [expr {$x + $start}] [expr {$x + $end}]]
  }
  return $intervals
}

# No side pins on the pipe
set side_pin_layer M4

proc stitch_chains {} {
  stitch_scan_chains $::scan_chains
}
