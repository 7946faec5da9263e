# Setup and hold of the whole block in one sta session, through the pipes' own netlists and parasitics.
# sta -no_init -exit scripts/flat_timing.tcl, with the settings of scripts/read_level.tcl and REPORT
source scripts/read_level.tcl
if {$level ne "cce"} { puts "FAIL: flat timing is of the top, not $level"; exit 1 }
if {[llength $unannotated]} { puts "FAIL: [llength $unannotated] loaded drivers have no parasitics or only some"; exit 1 }

set report [setting REPORT]
file mkdir [file dirname $report]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
  report_tns -digits 1
  report_wns -digits 1
}
set file [open $report w]
puts $file $text
close $file

set failures 0
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  # an unconstrained design reports an infinite slack
  if {$worst > 1.0} { puts "FAIL: no $name path found"; incr failures; continue }
  set line "$name: WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps"
  if {$worst < 0} { puts "FAIL: $line"; incr failures } else { puts "pass: $line" }
}
puts "report: $report"
if {$failures} { puts "flat_timing: FAIL ($corner, $mode)"; exit 1 }
puts "flat_timing: PASS ($corner, $mode)"
