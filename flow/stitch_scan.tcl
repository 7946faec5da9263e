# Scan chains stitched by location after global placement

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { stage_error "scan port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Scan outputs may be tied low in the netlist: take them off the tie, and drop the tie and any
# buffers between it and the port once they drive nothing
proc free_scan_output {block name} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq "NULL"} return
  $bterm disconnect
  remove_dead_drivers $old
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of equal count from west to east, each band walked in rows of about 5 um from the south edge
proc stitch_scan_chains {count {port_prefix ""} {flops {}}} {
  set block [ord::get_db_block]
  if {![llength $flops]} {
    set flops [find_instances SDFH*]
  }
  if {[llength $flops] < $count} { stage_error "only [llength $flops] scan flops for $count chains" }
  set located {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set band_size [expr {int(ceil([llength $located] / double($count)))}]
  set row_height [ord::microns_to_dbu 5.0]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $located [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set keyed {}
    foreach entry $band {
      lassign $entry x y inst
      set row_index [expr {$y / $row_height}]
      set along [expr {$row_index % 2 ? -$x : $x}]
      lappend keyed [list $row_index $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set previous [port_net $block "${port_prefix}scan_in\[$chain\]"]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $block $inst]
    }
    free_scan_output $block "${port_prefix}scan_out\[$chain\]"
    [$block findBTerm "${port_prefix}scan_out\[$chain\]"] connect $previous
    check_chain_end $chain [lindex $ordered end 2]
    lappend lengths [llength $ordered]
  }
  write_chain_report $lengths
  puts "scan: $count chains of [join $lengths {, }] flops"
}

# The clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc write_chain_report {lengths} {
  set file [open $::level_dir/scan_chains.rpt w]
  set chain 0
  foreach length $lengths {
    puts $file "$chain $length"
    incr chain
  }
  close $file
}

# A flop whose D comes, through buffers and inverters only, from an asynchronous input (the level's
# asynchronous_inputs) or from a flop of the other clock: a synchronizer's first stage, and also the
# capture registers of held data, which are kept off the chain ends as well
proc crossing_capture {inst} {
  set own [clock_port $inst]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::asynchronous_inputs}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      return [expr {[clock_port $driver] ne $own}]
    } else {
      return 0
    }
  }
  return 0
}

# The last flop of a chain drives its scan output, so it must not be a synchronizer's first stage
proc check_chain_end {chain inst} {
  if {[crossing_capture $inst]} {
    stage_error "scan chain $chain ends on [$inst getName], which samples another clock or an asynchronous input"
  }
}

# Lengths that bring every chain to about the same count: chain k gets max(least, level - base_k) of
# the shared flops, the level chosen so that they add up to the count available.
proc balance_shares {bases available least} {
  set low 0
  set high [expr {[tcl::mathfunc::max {*}$bases] + $available + 1}]
  while {$high - $low > 1} {
    set level [expr {($low + $high) / 2}]
    set total 0
    foreach base $bases { incr total [expr {max($least, $level - $base)}] }
    if {$total <= $available} { set low $level } else { set high $level }
  }
  set shares [lmap base $bases { expr {max($least, $low - $base)} }]
  set spare [expr {$available - [tcl::mathop::+ {*}$shares]}]
  for {set index 0} {$spare > 0} {set index [expr {($index + 1) % [llength $shares]}]} {
    lset shares $index [expr {[lindex $shares $index] + 1}]
    incr spare -1
  }
  return $shares
}

# Top chains. Each core chain starts and ends on core flops next to the east edge, where the scan
# ports are, so that no port path crosses the strip. In between it passes one or two of the pipes'
# chains, shared out in pipe order with the pairs spread evenly over the pipes, and then a band of
# the strip's core flops, west to east, sized so that all chains come out about as long. The hclk
# flops form the last chain on their own, so no chain mixes clocks.
proc stitch_top_chains {count} {
  set block [ord::get_db_block]
  set core_flops {}
  set fabric_flops {}
  foreach inst [find_instances SDFH*] {
    switch [clock_port $inst] {
      clk { lappend core_flops $inst }
      hclk { lappend fabric_flops $inst }
      default { stage_error "no clock port found for [$inst getName]" }
    }
  }

  set pipes {}
  foreach inst [find_instances cce_pipe] {
    regexp {pipe\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set pipes $index $inst
  }
  set pipe_count [dict size $pipes]

  # Pipe chain lengths, from the pipe's own stitching
  set pipe_lengths {}
  set report [open $::build_root/cce_pipe/scan_chains.rpt]
  foreach line [split [string trim [read $report]] "\n"] {
    lassign $line pipe_chain length
    dict set pipe_lengths $pipe_chain $length
  }
  close $report
  set pipe_chains [dict size $pipe_lengths]

  # Pipe chain groups: pipe p takes doubles(p) pairs, the rest singly
  set total [expr {$pipe_count * $pipe_chains}]
  set doubles [expr {$total - $count}]
  if {$doubles < 0 || $doubles > $count} { stage_error "$total pipe chains cannot be shared over $count core chains" }
  set groups {}
  for {set index 0} {$index < $pipe_count} {incr index} {
    set pairs [expr {(($index + 1) * $doubles) / $pipe_count - ($index * $doubles) / $pipe_count}]
    set pipe_chain 0
    for {set pair 0} {$pair < $pairs} {incr pair} {
      lappend groups [list [list $index $pipe_chain] [list $index [expr {$pipe_chain + 1}]]]
      incr pipe_chain 2
    }
    for {} {$pipe_chain < $pipe_chains} {incr pipe_chain} {
      lappend groups [list [list $index $pipe_chain]]
    }
  }
  if {[llength $groups] != $count} { stage_error "[llength $groups] pipe chain groups for $count core chains" }

  # Heads and ends: the core flops nearest to the east edge, apart from crossing captures
  set located {}
  foreach inst $core_flops {
    lassign [inst_centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -decreasing -index 0 $located]
  set heads {}
  set terminals {}
  set others {}
  foreach entry $located {
    if {[llength $terminals] < $count && ![crossing_capture [lindex $entry 2]]} {
      if {[llength $heads] == [llength $terminals]} { lappend heads $entry } else { lappend terminals $entry }
    } else {
      lappend others $entry
    }
  }
  set others [lsort -integer -index 0 $others]

  # Strip bands, balanced against the pipe chains that each core chain passes
  set bases {}
  foreach group $groups {
    set base 0
    foreach member $group { incr base [dict get $pipe_lengths [lindex $member 1]] }
    lappend bases $base
  }
  set shares [balance_shares $bases [llength $core_flops] 2]

  set report [open $::level_dir/scan_chains.rpt w]
  set lengths {}
  set position 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set head [lindex $heads $chain 2]
    reconnect [$head findITerm SI] [port_net $block "scan_in\[$chain\]"]
    set previous [output_net $block $head]
    set names {}
    foreach member [lindex $groups $chain] {
      lassign $member index pipe_chain
      set pipe [dict get $pipes $index]
      reconnect [$pipe findITerm "scan_in\[$pipe_chain\]"] $previous
      set out_term [$pipe findITerm "scan_out\[$pipe_chain\]"]
      set previous [$out_term getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$pipe getName]_scan_out_$pipe_chain"]
        $out_term connect $previous
      }
      lappend names "pipe $index chain $pipe_chain"
    }
    set band_size [expr {[lindex $shares $chain] - 2}]
    set band [lrange $others $position [expr {$position + $band_size - 1}]]
    incr position $band_size
    set ordered [concat [lsort -integer -index 1 $band] [list [lindex $terminals $chain]]]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      reconnect [$inst findITerm SI] $previous
      set previous [output_net $block $inst]
    }
    free_scan_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    check_chain_end $chain [lindex $ordered end 2]
    set length [expr {[lindex $bases $chain] + [llength $ordered] + 1}]
    lappend lengths $length
    puts $report "$chain $length [join $names {, }], [expr {[llength $ordered] + 1}] top flops"
  }
  if {$position != [llength $others]} { stage_error "[expr {[llength $others] - $position}] core flops left out of the chains" }

  # hclk chain, by location, ending on a flop that is not a crossing capture
  set ordered {}
  foreach inst $fabric_flops {
    lassign [inst_centre $inst] x y
    lappend ordered [list $x $y $inst]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] { lindex $entry 2 }]
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![crossing_capture [lindex $ordered $index]]} break
  }
  if {$index < 0} { stage_error "every hclk flop samples the core clock" }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
  set previous [port_net $block "scan_in\[$count\]"]
  foreach inst $ordered {
    reconnect [$inst findITerm SI] $previous
    set previous [output_net $block $inst]
  }
  free_scan_output $block "scan_out\[$count\]"
  [$block findBTerm "scan_out\[$count\]"] connect $previous
  check_chain_end $count [lindex $ordered end]
  puts $report "$count [llength $ordered] hclk flops"
  close $report
  puts "scan: $count core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, hclk chain of [llength $fabric_flops] flops"
}
