# Block top-level clock tree settings, read by the clock tree stage

set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The six pipe clock pins are taken off the tree and hung on branches that reach them ahead of the
# top's registers by the pipe's own insertion delay, read from its timing view.
set early_macro_masters {
  cce_pipe {pin clk}
}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer_delay 25

# Mean of the view's min and max clock tree path at the clock pin, in ps
proc liberty_insertion_delay {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*\"?$kind\"?\\s*;.*?cell_rise\[^\{\]*\{\[^\}\]*values\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> values]} {
      stage_error "no $kind in $path"
    }
    set numbers [split [string map {" " ""} $values] ,]
    lappend delays [lindex $numbers [expr {[llength $numbers] / 2}]]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
set pipe_insertion [liberty_insertion_delay [lindex [dict get $pipe_lib_views SS] 0]]
puts "cts: pipe insertion delay from its timing view [format %.1f $pipe_insertion] ps"
proc macro_clock_lead {inst} {
  return $::pipe_insertion
}

# Where the pipes' lead is longer than the top's own tree, the top's registers are moved later by
# a chain of buffers after the clock port, so the pipes can hang ahead of the chain.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 14
