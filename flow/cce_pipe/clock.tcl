# Encoder pipe clock tree settings, read by the clock tree stage

# LVT tree on M5, where the platform's default estimate of 51 ohm/um is far off
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The array clock pins hang on an early branch of the register tree, about 65 ps ahead of the
# registers, so that their 50 ps hold needs few buffers on the 864 array inputs.
set early_macro_masters {
  fakeram7_64x256 {pin clk}
  fakeram7_64x28 {pin clk}
}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer_delay 20
proc macro_clock_lead {inst} {
  return 65.0
}

# Repeaters on a long macro clock wire; the arrays are all within reach of one buffer
set macro_clock_repeat 60.0
set macro_clock_repeat_top 1.0e6

# The clock port gets a BUFx4 at the pin. Without it the far-row wire at the top, which crosses the
# near row with no place for a repeater, ended on the pipe's 11.8 fF of port net and root buffers,
# and its far end reached 117 ps of transition at TT on top H against the 85 ps limit. The extraction
# counts that M7 wire at its minimum width, so widening it did not help.
set clock_port clk
set clock_port_buffer BUFx4_ASAP7_75t_L
