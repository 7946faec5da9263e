# Layout picture of a stage: instance outlines by kind, drawn by KLayout
source flow/lib.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_physical_views
read_db $level_dir/$stage.odb

set block [ord::get_db_block]
set shapes [open $level_dir/$stage.shapes w]
proc box_line {file kind box} {
  puts $file "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
box_line $shapes die [$block getDieArea]
foreach blockage [$block getBlockages] {
  box_line $shapes blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    set kind physical
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  box_line $shapes $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $shapes pin $box
    }
  }
}
close $shapes

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
exec klayout -zz -r scripts/layout_picture.py -rd shapes=$level_dir/$stage.shapes -rd out=$level_dir/$stage.png -rd width=$width >@ stdout 2>@ stderr
