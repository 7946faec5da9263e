# Block top-level clock tree settings, read by the clock tree stage

set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layers M4-M7

# The six pipe clock pins are balanced against the insertion delay that the pipe's timing view gives
set balance_to_pipe_latency 1
