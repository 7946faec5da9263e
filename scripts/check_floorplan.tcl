# Holds a placed database and the flow settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL, and STAGE (default place) or CHECK_DB
source flow/lib.tcl
source flow/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$level_dir/$stage.odb"}]

read_physical_views
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "pass: $message"
}
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
# The driving instance of a net, looked up through buffers and inverter pairs that repair inserted
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      if {[string match INV* $master]} { incr inversions }
      set input [$inst findITerm A]
      set net [$input getNet]
      if {$net eq "NULL"} { return [list none "" $inversions] }
      continue
    }
    return [list inst $inst $inversions]
  }
  return [list none "" $inversions]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Utilization, macros included, of the pipe: the final layout at the target, and a placed database at
# what the outline leaves before the clock tree and hold buffers (UTILIZATION_AT placed or final)
if {$level eq "cce_pipe"} {
  if {[info exists ::env(UTILIZATION_AT)]} {
    set utilization_at $::env(UTILIZATION_AT)
  } else {
    set utilization_at [expr {[info exists ::env(CHECK_DB)] ? "final" : "placed"}]
  }
  switch -- $utilization_at {
    placed { set expected $pipe_placed_utilization }
    final { set expected $target_utilization }
    default { fail "UTILIZATION_AT is $utilization_at, not placed or final"; set expected 0 }
  }
  set used 0.0
  foreach inst [concat $macros $cells] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  set low [expr {100.0 * $expected - 1.0}]
  set high [expr {100.0 * $expected + 1.0}]
  set text [format "utilization %.1f%% %s (target %.1f%% +/- 1)" $utilization $utilization_at [expr {100.0 * $expected}]]
  if {$utilization < $low || $utilization > $high} { fail $text } else { pass $text }
}

# Macros: placed, fixed, inside the core, apart, and with their pins towards the core's centre
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set orientation [$macro getOrient]
  if {[string match fakeram* [[$macro getMaster] getName]]} {
    set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x}]
    set wanted [expr {$west ? "MY" : "R0"}]
    if {$orientation ne $wanted} { fail "$name is $orientation, wanted $wanted so that its pins face the datapath" }
  } elseif {$orientation ne "R0"} {
    fail "$name is $orientation, wanted R0"
  }
}
pass "[llength $macros] macros checked for placement and orientation"

# Keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders == 0} { pass "no cell within $macro_halo um of a macro" } elseif {$intruders > 5} { fail "$intruders cells in keep-outs in all" }

# Pins: each on the edge and layer its pin-order file gives
set files [glob -nocomplain pins/$level.*.pins]
if {![llength $files]} { fail "no pin-order file for $level" }
set listed 0
foreach path $files {
  set edge [lindex [split [file tail $path] .] 1]
  foreach name [read_pin_order $path] {
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "pin $name is not in the design"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "pin $name is not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    switch $edge {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$on_edge} { fail "pin $name is not on the $edge edge" }
    set layer [[$box getTechLayer] getName]
    set wanted [expr {$edge in {south north} ? $pin_layer : $side_pin_layer}]
    if {$layer ne $wanted} { fail "pin $name is on $layer, wanted $wanted" }
  }
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$signals != $listed} { fail "$signals signal pins, but the pin-order files list $listed" } else { pass "$listed pins on their edges" }

# Scan: every flop a scan flop, on scan_en, and in a chain once stitched
set plain 0
set scan_flops 0
set unstitched 0
set off_enable 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} { incr plain }
  if {[string match SDF* $name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [net_source $enable] ne [list port scan_en 0]} {
      if {[incr off_enable] <= 5} { fail "[$inst getName] SE is not on scan_en" }
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
  }
}
if {$off_enable > 5} { fail "$off_enable scan flops in all with SE off scan_en" }
if {$plain > 0} { fail "$plain flops without scan" }
if {$scan_flops == 0} { fail "no scan flop" } else { pass "$scan_flops scan flops" }
if {$stage eq "place" && $unstitched > 0} { fail "$unstitched scan flops outside the chains" }
if {$stage eq "place"} {
  set chain_outputs [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out*}]
  if {![llength $chain_outputs]} { fail "no scan_out port" }
  foreach output $chain_outputs {
    set net [[$block findBTerm $output] getNet]
    set driven 0
    if {$net ne "NULL"} {
      lassign [net_source $net] kind source
      if {$kind eq "inst" && [string match SDF* [[$source getMaster] getName]]} { set driven 1 }
    }
    if {!$driven} { fail "$output is not driven by a scan flop" }
  }
}

# Routing layers: the flow's top layer and the supply straps stay within the level's own
set allowed [expr {$level eq "cce_pipe" ? "M6" : "M7"}]
if {$max_routing_layer ne $allowed} { fail "the flow routes up to $max_routing_layer, wanted $allowed" } else { pass "signal routing up to $allowed" }
set supply_top [expr {$level eq "cce_pipe" ? "M6" : "M9"}]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $supply_top]} {
        fail "[$net getName] has a strap on [$layer getName], above $supply_top"
        break
      }
    }
  }
}

# Pipes at the top: even ones in the near row on the strip, odd ones above, pipes 2k and 2k+1 in
# column k from west to east, and a 1.4:1 die
if {$level eq "cce"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set text [format "die %.3f x %.3f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
  if {abs($aspect - $aspect_ratio) > 0.005} { fail "$text, wanted $aspect_ratio:1" } else { pass $text }
  set by_index {}
  foreach pipe [find_instances cce_pipe] {
    if {![regexp {pipe\\?\[(\d+)\\?\]} [$pipe getName] -> index]} { fail "pipe [$pipe getName] has no index"; continue }
    dict set by_index $index $pipe
  }
  if {[dict size $by_index] != $pipe_count} { fail "[dict size $by_index] pipes placed, wanted $pipe_count" }
  set near_y [ord::microns_to_dbu $strip_top]
  dict for {index pipe} $by_index {
    set box [$pipe getBBox]
    set column [expr {$index / 2}]
    set partner [expr {$index ^ 1}]
    if {$index % 2 == 0} {
      if {[$box yMin] != $near_y} { fail "[$pipe getName] is not in the near row on the strip" }
      if {[dict exists $by_index [expr {$index + 2}]] && [[[dict get $by_index [expr {$index + 2}]] getBBox] xMin] <= [$box xMin]} {
        fail "pipe [expr {$index + 2}] is not east of pipe $index"
      }
    } elseif {[dict exists $by_index $partner]} {
      set below [[dict get $by_index $partner] getBBox]
      if {[$box xMin] != [$below xMin] || [$box yMin] <= [$below yMax]} { fail "[$pipe getName] is not above pipe $partner in column $column" }
    }
  }
  pass "[dict size $by_index] pipes in two rows"
}

# Channels between the pipes at the top: at most 12 um wide, and plain
if {$level eq "cce"} {
  set pipes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [find_instances cce_pipe]]
  if {[llength $pipes] == 0} { fail "no pipe placed" }
  set widest 0
  set channels {}
  foreach pipe $pipes {
    set box [$pipe getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach other $pipes {
      if {$other eq $pipe} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
      }
      if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap eq ""} continue
      set widest [expr {max($widest, $gap)}]
      if {$gap > [ord::microns_to_dbu $max_channel]} { fail "[$pipe getName] has a [microns $gap] um channel, over $max_channel um" }
    }
    if {$nearest_x ne ""} { lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $nearest_x}] [$box yMax]] }
    if {$nearest_y ne ""} { lappend channels [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $nearest_y}]] }
  }
  pass "widest channel between pipes [microns $widest] um"

  # Plain channels: no cell placed in them
  set occupants 0
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        if {[incr occupants] <= 5} { fail "[$inst getName] lies in a channel between pipes" }
        break
      }
    }
  }
  if {$occupants == 0} { pass "[llength $channels] channels between pipes hold no cell" } elseif {$occupants > 5} { fail "$occupants cells in channels in all" }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
