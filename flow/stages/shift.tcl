# Scan shift timing of the placed level, with the shift-mode constraints (10 ns clocks)
source flow/lib.tcl
source flow/$level/setup.tcl
set ::env(SDC_MODE) shift
load_stage place
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register untimed here. The scan flops' SE pins are held at 1 in place of the port, and the ICGs
# are left free, so that the gated registers are timed too.
unset_case_analysis [get_ports scan_en]
set scan_enables [lmap inst [find_instances SDFH*] { get_pins [$inst getName]/SE }]
set_case_analysis 1 $scan_enables
check_constraints shift

report_stage shift
set slack [sta::worst_slack_cmd max]
if {$slack < 0} {
  stage_error "shift mode has a setup violation of [sta::format_time $slack 1] ps"
}
puts "shift: setup met, [sta::format_time $slack 1] ps worst slack"
