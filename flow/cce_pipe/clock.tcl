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
