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

# Scan outputs may be tied low in the netlist: take them off the tie, and drop a tie cell that is left driving nothing
proc free_scan_output {block name} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq "NULL"} return
  $bterm disconnect
  if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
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
    lappend lengths [llength $ordered]
  }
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

# Top chains: scan_in[k] runs through two chains of pipe k/2, then through a band of the strip's core
# flops to scan_out[k]. The hclk flops form the last chain on their own, so no chain mixes clocks.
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

  # The scan outputs leave on the east edge, so each chain ends on one of the core flops nearest to it
  set located {}
  foreach inst $core_flops {
    lassign [inst_centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set terminals [lrange $located end-[expr {$count - 1}] end]
  set located [lrange $located 0 end-$count]

  # Other core flops in bands from west to east, one a chain
  set band_size [expr {int(ceil([llength $located] / double($count)))}]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set pipe [dict get $pipes [expr {$chain / 2}]]
    set first [expr {2 * ($chain % 2)}]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach pipe_chain [list $first [expr {$first + 1}]] {
      reconnect [$pipe findITerm "scan_in\[$pipe_chain\]"] $previous
      set out_term [$pipe findITerm "scan_out\[$pipe_chain\]"]
      set previous [$out_term getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$pipe getName]_scan_out_$pipe_chain"]
        $out_term connect $previous
      }
    }
    set band [lrange $located [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    foreach entry [concat [lsort -integer -index 1 $band] [list [lindex $terminals $chain]]] {
      set inst [lindex $entry 2]
      reconnect [$inst findITerm SI] $previous
      set previous [output_net $block $inst]
    }
    free_scan_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    lappend lengths [llength $band]
  }

  # hclk chain, by location
  set previous [port_net $block "scan_in\[$count\]"]
  set ordered {}
  foreach inst $fabric_flops {
    lassign [inst_centre $inst] x y
    lappend ordered [list $x $y $inst]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] {
    set inst [lindex $entry 2]
    reconnect [$inst findITerm SI] $previous
    set previous [output_net $block $inst]
  }
  free_scan_output $block "scan_out\[$count\]"
  [$block findBTerm "scan_out\[$count\]"] connect $previous
  puts "scan: $count core chains with [join $lengths {, }] strip flops after their two pipe chains, hclk chain of [llength $fabric_flops] flops"
}
