# Block top-level clock tree settings, read by the clock tree stage

set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# No double-spaced rule on the tree's nets: in the strip the router spent its rounds taking it off
# net by net (GRT-0273) instead of clearing the overflow.
set clock_ndr none

# A distributor column's fan-out register is one gated branch of about 550 registers along 220 um
# of the strip. Its tree from a single gate left leaf nets up to 140 um and 298 ps of wire delay on
# the routed estimate, so each wide branch gets a gate for every 40 um of its spread, and clock
# nets are repaired to 60 um after the tree, the pipe clock wires' repeater spacing.
set clock_gate_max_span 40.0
set clock_max_wire_length 60

# Leaf clusters are bounded in the tree build itself. On top F one leaf of the input register's
# gated branch drove 26 registers from a BUFx12 at 111 ps of transition at TT, since its wire was
# too long for any driver. A cluster of at most 12 registers within 20 um keeps a leaf's wire
# under about 60 um.
set clock_cluster_args {-sink_clustering_size 12 -sink_clustering_max_diameter 20}

# The registers at the ports must arrive within 47.6 ps of their mean. On the tree stage's estimate
# of top D, the input register's split gates reached them from 580 to 652 ps and the output
# registers, which no gate drives, from 634 to 687 ps. Routed, they spread by 84 ps. Each gate over
# port registers is hung again on a tree net within 60 um whose arrival brings its registers within
# 10 ps of the output registers' mean.
set port_branch_ports {^(frag_|sec[01]_|tag_)}
set port_branch_tolerance 10.0
set port_branch_reach 60.0

# The six pipe clock pins are taken off the tree and hung on branches that reach them ahead of the
# top's registers by the pipe's own insertion delay, read from its timing view.
set early_macro_masters {
  cce_pipe {pin clk}
}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer_delay 25
set macro_clock_port clk

# The global route stage aligns the pipe pins again on the routed clock wires
set realign_macro_clocks 1

# A far-row pipe's clock pin is up to 300 um from the tree, so its wire gets a repeater every 60 um
# in the strip, the last under the pin at the strip's top edge, since only the strip has rows.
set macro_clock_repeat 60.0
set macro_clock_repeat_top [expr {$strip_top - 1.0}]

# When alignment moves a pipe's buffer, the leg from its new place to its first repeater is repeated
# again. Left as it was, top H's legs ran up to 236 um unrepeated, and that wire's delay, the same at
# every corner while the registers' tree speeds up, left pipe 4's clock pin 92 ps late at FF.
set macro_clock_repeat_moved 1

# That wire crosses 131 um of the near row with no repeater. It is driven by a BUFx24 and drawn
# 0.16 um wide, the next width that M7 allows, at double spacing. On top D, at the minimum width and
# after a 326 um detour, the far-row pins saw up to 616 ps. The extraction rules know one width a
# layer and bill the wide wire at M7's minimum width (1,656 ohm over 132 um on top H), so what keeps
# its far end under the 85 ps clock-path limit is the pipe's own buffer at its clock port.
set macro_clock_crossing_buffer BUFx24_ASAP7_75t_L
set macro_clock_crossing_ndr {M7 0.16 0.064}

# The view's max_clock_tree_path at the clock pin (rise), in ps. Its min_clock_tree_path is the
# arrays' early branch, about 100 ps ahead of the registers, so it is not used.
proc liberty_insertion_delay {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\s*"([^"]+)"} $text -> values]} {
    stage_error "no max_clock_tree_path in $path"
  }
  set numbers [split [string map {" " ""} $values] ,]
  return [lindex $numbers [expr {[llength $numbers] / 2}]]
}
set pipe_insertion [liberty_insertion_delay [lindex [dict get $pipe_lib_views SS] 0]]
puts "cts: pipe insertion delay from its timing view [format %.1f $pipe_insertion] ps"
proc macro_clock_lead {inst} {
  return $::pipe_insertion
}

# Where a pipe cannot be reached its lead ahead of the top's registers, the registers are moved
# later by a chain of buffers after the clock port, and the pipes then hang on the chain. The margin
# leaves the latest pipe a step of the chain to be aligned with.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_margin 15

# Port registers outside the gated branches are brought to the registers' mean arrival at global
# route, on its wires, and the detailed router then routes the chains with the rest. Held at their
# pins by the south edge, the sector channels' output registers sat on short leaves about 100 ps
# ahead of the mean on top G's routed estimate. Each early leaf gets a chain of delay buffers. Done
# in the ECO round on the route stage's extraction instead, the chains spread the port registers to
# 64.6 ps at sign-off on top H, against 47.6 ps allowed.
set port_leaf_ports {^(frag_|sec[01]_|tag_)}
set port_leaf_buffer BUFx4_ASAP7_75t_L
set port_leaf_tolerance 15.0
set port_leaf_step 25.0
set port_leaf_most 6

proc align_port_leaves {} {
  set block [ord::get_db_block]
  set target [mean_register_arrival]
  set leaves {}
  foreach name [port_registers $::port_leaf_ports] {
    set clock [[$block findInst $name] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[string match ICG* [[$leaf getMaster] getName]]} continue
    dict lappend leaves [$leaf getName] $name/CLK
  }
  set moves {}
  dict for {leaf pins} $leaves {
    set arrivals [lsearch -all -inline -not [lmap pin $pins { clock_arrival [sta::find_pin $pin] }] {}]
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {min($::port_leaf_most, round(($target - $mean) / $::port_leaf_step))}]
    if {$target - $mean < $::port_leaf_tolerance || $count < 1} continue
    lappend moves [list $leaf $count $mean [llength $pins]]
  }
  # The arrivals above are the global route's; the buffers go in on placement's estimates, since one
  # inserted on the global route's wires stopped the stage (EST-0104)
  if {[llength $moves]} {
    estimate_parasitics -placement
  }
  set inserted 0
  foreach move $moves {
    lassign $move leaf count mean registers
    set input [[$block findInst $leaf] findITerm A]
    lassign [iterm_location $input] x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $::port_leaf_buffer -load_pins [list [sta::find_pin $leaf/A]] \
        -location [list $x $y] -buffer_name port_leaf_delay -net_name port_leaf_delayed
      incr inserted
    }
    puts [format "grt: %s (%d port registers at %.1f ps) delayed by %d buffers toward %.1f ps" \
      $leaf $registers $mean $count $target]
  }
  puts "grt: $inserted delay buffers on [llength $moves] port register leaves"
}
