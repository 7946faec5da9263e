# Miter of pass two against a mutated copy, for yosys -c with GOLD, GATE and MITER set

# The per-tile constants and the first compaction stage pass their inputs straight through. Within
# a tile the constants hold what the descriptor gives, since it stays put until release, and the
# first stage holds a word of the same tile, so this covers every value they take when the second
# stage loads. Every other register becomes an input shared by both copies.
set through {length_2 length_3 length_4 inner_2* inner_3* shift_held* stage1_a stage1_b}

foreach {name source} [list gold $::env(GOLD) gate $::env(GATE)] {
  yosys design -reset
  yosys read_slang --top pass2_descriptor --ignore-assertions --blackboxed-module cce_clock_gate \
    rtl/cce_clock_gate.sv rtl/cce_reset_check.sv $source tests/proofs/pass2_descriptor.sv
  yosys hierarchy -top pass2_descriptor
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt -nosdff -nodffe

  yosys select -set through_wires {*}[lmap wire $through {string cat w:u_pass2.$wire}]
  yosys select -set through @through_wires %ci1:+\$dff\[Q\] t:\$dff %i
  yosys select -assert-count 8 @through
  yosys techmap -map tests/proofs/cut_register.v @through

  # The clock gates drive only clock pins, which mean nothing once every register is cut
  yosys delete t:cce_clock_gate
  yosys expose -evert-dff t:\$dff
  yosys opt_clean
  yosys setundef -undriven -zero
  yosys select -assert-none t:\$*ff* t:\$*latch*
  yosys rename pass2_descriptor $name
  yosys design -save $name
}

yosys design -reset
yosys design -copy-from gold gold
yosys design -copy-from gate gate
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys techmap
yosys opt -fast
yosys aigmap
yosys write_aiger -map $::env(MITER).map $::env(MITER)
