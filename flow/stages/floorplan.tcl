# Floorplan: outline, rows, tracks, macros, pins, keep-outs and taps
source flow/lib.tcl
source flow/$level/setup.tcl

read_physical_views
read_timing_views SS
read_verilog $level_dir/synth.v
link_design $level
apply_dont_use
read_constraints
check_constraints floorplan

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

source flow/$level/floorplan.tcl

# Rows are cut around the macros by the keep-out, so no cell sits in it
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
