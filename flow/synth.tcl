# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)
set rtl_files $::env(RTL_FILES)
set period_ps $::env(CLOCK_PERIOD_PS)

# Libraries
set logic_libs {}
foreach threshold {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend logic_libs {*}[glob $lib_dir/liberty/asap7sc7p5t_${group}_${threshold}_SS_*.lib]
  }
}
set flop_lib [glob $lib_dir/liberty/asap7sc7p5t_SEQ_LVT_SS_*.lib]
foreach lib [concat $logic_libs $flop_lib] {
  read_liberty -lib -overwrite $lib
}
foreach macro {fakeram7_64x256 fakeram7_64x28} {
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# Approved list, plus DFFHQx4 which has no scan twin
set dont_use [split [string trim [read [open $lib_dir/dont_use_cells.txt]]] "\n"]
lappend dont_use {*}{DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_R}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Design
set slang_args [list --top $level --ignore-assertions --ignore-initial --blackboxed-module cce_clock_gate]
if {$level eq "cce"} {
  lappend slang_args --blackboxed-module cce_pipe
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# Clock gate wrapper, read as a black box, to the LVT ICG
techmap -map [file dirname [info script]]/synth/cce_clock_gate_map.v
hierarchy -check -top $level

synth -top $level -flatten -noabc -run :fine
opt -full
memory_map
opt -full
techmap
opt -fast -purge

set latches [llength [tee -q -s result.string select -list {t:$_DLATCH_*} {t:$dlatch*}]]
if {$latches > 0} {
  error "synthesis: $latches latches outside the clock gate wrapper"
}

# Register names from the RTL, kept through mapping
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops, LVT only
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Mapping over LVT and SLVT, for area (default) or for delay
set mapping [expr {[info exists ::env(SYNTH_MAPPING)] ? $::env(SYNTH_MAPPING) : "area"}]
set abc_scripts {
  area  "+strash;dch;map -a;topo"
  delay "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
}
if {![dict exists $abc_scripts $mapping]} { error "synthesis: unknown mapping $mapping" }
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $out_dir/abc.constr -D $period_ps \
  -script [dict get $abc_scripts $mapping]

# SLVT inverters and buffers go back to LVT. The inverters behind every QN flop output otherwise come out
# SLVT and take the SLVT share past its 32% of cells; repair swaps back the few that the timing needs.
foreach cell [lsort -unique [regexp -all -inline {(?:INV|BUF)x\w+_ASAP7_75t_SL} [tee -q -s result.string stat]]] {
  chtype -map $cell [string range $cell 0 end-3]_L
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out_dir/synth_check.rpt check -assert
set stat_args {}
foreach lib [concat $logic_libs $flop_lib] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
