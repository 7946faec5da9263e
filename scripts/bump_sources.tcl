# Supply bump sites over the top's M9 mesh, as power.sources lines for the sign-off configuration.
# Run as: LEVEL=cce openroad -no_init -exit scripts/bump_sources.tcl (reads build/cce/power.odb)
source flow/lib.tcl
source flow/$level/setup.tcl
read_physical_views
read_db $level_dir/power.odb

# Each rail's bumps stand on every other strap of that rail, 43.2 um apart both ways, and the
# VSS bumps sit half a pitch from the VDD bumps in both directions. A bump's 16 um pad covers
# its strap, so each bump feeds seven points along the strap under the pad, 2.4 um apart.
set bump_pitch [expr {2 * $mesh_pitch}]
set pad 16.0
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
    }
  }
  return [lsort -real -unique $centres]
}

set lines {}
foreach {net phase} {VDD 0 VSS 1} {
  set points {}
  set column 0
  foreach x [strap_centres $net] {
    if {($column % 2) != $phase} { incr column; continue }
    incr column
    for {set y [expr {$pad / 2 + $phase * $bump_pitch / 2}]} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set step -3} {$step <= 3} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * 2.4}]]
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net [expr {[llength $points] / 7}] bumps"
}
set file [open $level_dir/bump_sources.toml w]
puts $file [join $lines "\n"]
close $file
puts "bumps: $level_dir/bump_sources.toml"
