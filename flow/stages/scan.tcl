# Scan flop swap: every DFFHQN becomes the SDFH of the same drive, with SE on scan_en.
# The chains are stitched after global placement, by location.
source flow/lib.tcl
source flow/$level/setup.tcl
load_stage power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [find_instances DFFHQNx*_ASAP7_75t_L] {
  set master [$inst getMaster]
  regexp {DFFHQNx(\d)_ASAP7_75t_L} [$master getName] -> drive
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set left [llength [find_instances DFF*]]
if {$left > 0} {
  stage_error "$left flops without a scan twin remain"
}
puts "scan: $swapped flops swapped to SDFH"
save_stage scan
