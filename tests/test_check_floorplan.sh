#!/usr/bin/env bash
# check_floorplan.tcl fails a placed pipe whose west array is turned with its pins to the edge and
# whose one cell is moved into an array's keep-out. The bad copy is made here from the placed database.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
placed=$build/cce_pipe/place.odb
[ -f "$placed" ] || { echo "FAIL: $placed is missing (make place-cce_pipe)"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/spoil.tcl" <<TCL
source flow/lib.tcl
read_physical_views
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match *u_color_even* [\$inst getName]]} {
    set array \$inst
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus FIRM
  }
}
set box [\$array getBBox]
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    \$inst setLocation [expr {[\$box xMax] + 100}] [\$box yMin]
    break
  }
}
write_db $work/bad.odb
TCL
LEVEL=cce_pipe BUILD_ROOT=$build openroad -no_init -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1

passed=0
failed=0
if LEVEL=cce_pipe BUILD_ROOT=$build CHECK_DB=$work/bad.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/bad.log" 2>&1; then
  echo "not ok: the spoiled database passed"; failed=$((failed + 1))
else
  echo "ok: the spoiled database fails"; passed=$((passed + 1))
fi
for pattern in "u_color_even.* is R0, wanted MY" "lies in the keep-out of .*u_color_even"; do
  if grep -Eq "FAIL: .*$pattern" "$work/bad.log"; then
    echo "ok: reported '$pattern'"; passed=$((passed + 1))
  else
    echo "not ok: '$pattern' not reported"; failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || cat "$work/bad.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
