#!/usr/bin/env bash
# model_timing.tcl passes a timing model of the small two-level design of tests/small_levels.sh that
# is written as the hand-off stage writes it, and fails a model written with the driving cells, one
# written with the output loads, one written by write_timing_model alone (without the derates and the
# early twin), a missing model and a model of another cell.
set -euo pipefail
cd "$(dirname "$0")/.."
source tests/verdict.sh
lib=${BUILD:-build}/lib
[ -d "$lib/liberty" ] || { echo "FAIL: $lib/liberty is missing (make lib)"; exit 1; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap '[ -n "${KEEP:-}" ] || rm -rf "$work"' EXIT

source tests/small_levels.sh
write_small_levels "$work"

# The top's input flop gets a buffer on its clock and on its data, so that the derates change the
# input's required time and a model without them fails
cat > "$work/top.v" <<'VERILOG'
module cce (clk, d, q);
 input clk;
 input d;
 output q;
 wire to_pipe, from_pipe, clk_in, d_in;
 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_in));
 BUFx2_ASAP7_75t_L data_buffer (.A(d), .Y(d_in));
 DFFHQNx1_ASAP7_75t_L top_in (.CLK(clk_in), .D(d_in), .QN(to_pipe));
 cce_pipe u_pipe (.clk(clk), .d(to_pipe), .q(from_pipe));
 DFFHQNx1_ASAP7_75t_L top_out (.CLK(clk), .D(from_pipe), .QN(q));
endmodule
VERILOG
small_spef cce "clk:I d:I q:O" \
  "clk:clk:clock_buffer.A,top_out.CLK,u_pipe.clk" "clk_in:clock_buffer.Y:top_in.CLK" "d:d:data_buffer.A" \
  "d_in:data_buffer.Y:top_in.D" "to_pipe:top_in.QN:u_pipe.d" "from_pipe:u_pipe.q:top_out.D" "q:top_out.QN:q" \
  > "$work/top.spef"

# Budgets against the registers' mean arrival, as in the block's SDC, and derates wide enough to show
# on the small design's short paths
cat > "$work/budgets.sdc" <<'SDC'
create_clock -name clk -period 1000 [get_ports clk]
set_load 5 [get_ports q]
set_timing_derate -early 0.5
set_timing_derate -late 1.5
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports d]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports d]
set_output_delay {*}[at_mean_arrival clk] -max 300 [get_ports q]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports q]
SDC
# The model's constraints as the hand-off stage reads them, and two with a line that it drops
grep -v set_load "$work/budgets.sdc" > "$work/model.sdc"
sed '1a set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]' "$work/model.sdc" > "$work/driven.sdc"

# model NAME SDC CELL [plain]: a timing model of the small design read flat, with its early twin, as
# the hand-off stage writes them, or by write_timing_model alone
model() {
  local write="write_derated_timing_model $3 SS $work/$1.lib min"
  [ "${4:-}" = plain ] && write="write_timing_model -library_name $3_SS -cell_name $3 $work/$1.lib
write_timing_model -library_name $3_SS_min -cell_name $3 $work/$1_min.lib"
  cat > "$work/$1.tcl" <<TCL
proc stage_error {message} { puts "ERROR: \$message"; exit 1 }
source flow/timing_model.tcl
foreach view [glob $lib/liberty/asap7sc7p5t_*_SS_*.lib] { read_liberty \$view }
read_verilog $work/pipe.v
read_verilog $work/top.v
link_design cce
read_spef $work/top.spef
read_spef -path u_pipe $work/pipe.spef
set clock_tree_built 1
read_sdc $work/$2.sdc
set_propagated_clock [all_clocks]
$write
TCL
  sta -no_init -no_splash -exit "$work/$1.tcl" > "$work/$1.model.log" 2>&1 || { cat "$work/$1.model.log"; exit 1; }
  grep -q "^ERROR" "$work/$1.model.log" && { cat "$work/$1.model.log"; exit 1; }
  return 0
}
model good model cce
model driven driven cce
model loaded budgets cce
model plain model cce plain
model other model cce_other

settings="LEVEL=cce CORNER=SS MODE=func LIB_DIR=$lib SDC=$work/budgets.sdc PORTS=$work/flat.ports TOLERANCE=5"
env $settings VIEW=flat CLOCKS=propagated NETLIST="$work/top.v" SPEF="$work/top.spef" PIPE_NETLIST="$work/pipe.v" \
  PIPE_SPEF="$work/pipe.spef" sta -no_init -no_splash -exit scripts/model_timing.tcl > "$work/flat.log" 2>&1 \
  || { grep -v "^Warning" "$work/flat.log"; exit 1; }

passed=0
failed=0
expect() {
  local want=$1 name=$2 model=$3 pattern=${4:-}
  if env $settings VIEW=model MODEL="$model" MIN_MODEL="${model%.lib}_min.lib" REPORT="$work/$name.rpt" \
     sta -no_init -no_splash -exit scripts/model_timing.tcl \
     > "$work/$name.log" 2>&1 && grep -q "^model_timing: PASS" "$work/$name.log"; then
    got=pass
  else
    got=fail
  fi
  verdict "$want" "$got" "$name" "$work/$name.log" "$pattern"
}

expect pass good "$work/good.lib" "^compared: 4 port checks"
expect fail driven "$work/driven.lib" "^FAIL: [dq] (setup|hold): flat slack"
expect fail loaded "$work/loaded.lib" "^FAIL: q setup: flat slack"
expect fail plain "$work/plain.lib" "^FAIL: [dq] (setup|hold): flat slack"
expect fail missing "$work/absent.lib" "^FAIL: .*absent.lib is missing"
expect fail other "$work/other.lib" "^FAIL: .* has no cell cce"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
