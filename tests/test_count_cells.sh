#!/usr/bin/env bash
# count_cells.py passes an approved netlist and fails one with a removed cell or too much SLVT, also
# when the SLVT cells are in a hardened block's own netlist.
# The netlists are written here, from cells of the generated approved list.
set -euo pipefail
cd "$(dirname "$0")/.."
approved=${BUILD:-build}/lib/approved_cells.txt
[ -s "$approved" ] || { echo "FAIL: $approved is missing (make lib)"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

netlist() {
  local name=$1; shift
  {
    echo "module leaf (input a, output y);"
    local index=0
    for cell in "$@"; do
      echo "  $cell u_$index (.A(a), .Y(y));"
      index=$((index + 1))
    done
    echo "endmodule"
    echo "module top (input a, output y);"
    echo "  leaf u_leaf_0 (.a(a), .y(y));"
    echo "  leaf u_leaf_1 (.a(a), .y(y));"
    echo "  fakeram7_64x28 u_ram (.clk(a));"
    echo "endmodule"
  } > "$work/$name.v"
}

passed=0
failed=0
expect() {
  local want=$1 name=$2
  if python3 scripts/count_cells.py "$work/$name.v" --approved "$approved" --macro fakeram7_64x28 > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok: $name ($want)"
    passed=$((passed + 1))
  else
    echo "not ok: $name: wanted $want, got $got"; cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

netlist good INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
expect pass good

# NAND2xp5 is a fractional drive, removed from the approved list
netlist removed INVx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L
expect fail removed

# SLVT flops are removed too
netlist slvt_flop INVx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL
expect fail slvt_flop

# Two SLVT cells in three is over the 32% share
netlist slvt_share INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL
expect fail slvt_share

# A cell of no library at all
netlist unknown INVx2_ASAP7_75t_L MYSTERY_CELL
expect fail unknown

# A block's own netlist is counted in each of its instances: alone the top passes, and with the
# block, whose cells are all SLVT, it is over the share
cat > "$work/block.v" <<VERILOG
module block (input a, output y);
  NAND2x1_ASAP7_75t_SL u_0 (.A(a), .B(a), .Y(y));
  NOR2x1_ASAP7_75t_SL u_1 (.A(a), .B(a), .Y(y));
endmodule
VERILOG
cat > "$work/with_block.v" <<VERILOG
module top (input a, output y);
  INVx2_ASAP7_75t_L u_0 (.A(a), .Y(y));
  INVx2_ASAP7_75t_L u_1 (.A(a), .Y(y));
  block u_block_0 (.a(a), .y(y));
  block u_block_1 (.a(a), .y(y));
endmodule
VERILOG
if python3 scripts/count_cells.py "$work/with_block.v" --approved "$approved" --macro block > "$work/top_alone.log" 2>&1 \
   && ! python3 scripts/count_cells.py "$work/with_block.v" "$work/block.v" --approved "$approved" > "$work/with_block.log" 2>&1 \
   && grep -q "^cells        6$" "$work/with_block.log" && grep -q "FAIL: SLVT is 66.7% of cells" "$work/with_block.log"; then
  echo "ok: block netlist counted in both instances"; passed=$((passed + 1))
else
  echo "not ok: block netlist"; cat "$work/top_alone.log" "$work/with_block.log"; failed=$((failed + 1))
fi

grep -q "^cells        8$" "$work/good.log" && { echo "ok: hierarchy counted twice"; passed=$((passed + 1)); } \
  || { echo "not ok: hierarchy count"; cat "$work/good.log"; failed=$((failed + 1)); }

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
