# Placement parasitics of a placed level as SPEF, for trying the timing checks before routing.
# openroad -no_init -exit scripts/estimated_spef.tcl, with LEVEL
source flow/lib.tcl
source flow/$level/setup.tcl
load_stage place
estimate_parasitics -placement -spef_file $level_dir/estimated.spef
puts "estimated_spef: wrote $level_dir/estimated.spef"
