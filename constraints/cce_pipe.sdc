# Encoder pipe constraints, in ps and fF. Mode from SIGNOFF_MODE or sdc_mode: func (default) or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
if {$mode ni {func shift}} { error "cce_pipe.sdc: unknown mode $mode" }

# Core clock
set clk_period [expr {$mode eq "func" ? 952 : 10000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is held low in functional operation, which takes its net of about 3,600 SE pins out of the
# functional paths. In shift mode it is a data input on the shift budget, so that its tree is timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Clock-path transition, the slow-corner equivalent of the 60 ps allowed at the typical corner
set_max_transition -clock_path 85 [get_clocks clk]

# Loads and drivers
set data_inputs [get_ports {rst_n scan_en scan_in[*] in_valid in_first in_id[*] in_data[*] sec_credit tag_ack}]
set data_outputs [get_ports {scan_out[*] in_credit sec_valid sec_id[*] sec_index[*] sec_last sec_data[*] tag_valid tag_data[*] idle}]
set_max_fanout 32 [current_design]

# A far-row pipe's outputs cross the near-row pipe on M7 and then run along the strip to the
# top's first buffer. On the first routed top those nets measured 30 to 39 fF at the median and up to
# 70 fF, and the pipe's INVx1 outputs reached 1.37 ns of transition, so every output is loaded with 45 fF.
# The timing model for the top is written without loads and driving cells, since write_timing_model
# counts both into every arc, and the top times its own wires and drivers.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_load 45 $data_outputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Derates: 5% on cells and nets, 10% on the arrays, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# Port budgets against the mean clock arrival
# Every port is a flop on both sides. The far-row route outside takes most of the period, so the pipe keeps 600 ps a side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $data_inputs
# Functional inputs hold 10 ps inside the pipe. Top H, with no margin here and the inputs' pins packed
# at 0.096 um, missed hold at 545 pipe inputs by up to 35.4 ps at FF. Top I, with port buffers, the
# pins at 0.144 um and 30 ps here, had 44.6 ps at its worst pipe input at FF, and 30 ps cost 1,556
# hold buffers, 1.1 points of the pipe's utilization. A pipe input's check at the top moves with this
# margin, and flat timing reads hold inside a pipe up to 6 ps worse, so 10 ps leaves about 18 ps.
# The scan enable, which no functional repair sees, keeps a minimum of 0.
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -min -10 [get_ports {rst_n scan_in[*] in_valid in_first in_id[*] in_data[*] sec_credit tag_ack}]
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [get_ports scan_en]
}
