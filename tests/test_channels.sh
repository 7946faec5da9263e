#!/usr/bin/env bash
# check_floorplan.tcl fails a placed top whose east column of pipes is moved 4 um further east, which
# widens its channel past 12 um, and which has one cell moved into the channel between pipes 0 and 2.
# The bad copy is made here from the placed database.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
placed=$build/cce/place.odb
[ -f "$placed" ] || { echo "FAIL: $placed is missing (make place-cce)"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/spoil.tcl" <<TCL
source flow/lib.tcl
read_physical_views
read_db $placed
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 4.0]
foreach inst [\$block getInsts] {
  if {[regexp {^pipe[^0-9]*[45][^0-9]*u_pipe\$} [\$inst getName]]} {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {\$x + \$shift}] \$y
    \$inst setPlacementStatus FIRM
  }
  if {[regexp {^pipe[^0-9]*0[^0-9]*u_pipe\$} [\$inst getName]]} { set west [\$inst getBBox] }
}
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    \$inst setLocation [expr {[\$west xMax] + [ord::microns_to_dbu 4.0]}] [expr {[\$west yMin] + [ord::microns_to_dbu 20.0]}]
    break
  }
}
write_db $work/bad.odb
TCL
LEVEL=cce BUILD_ROOT=$build openroad -no_init -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1 || { cat "$work/spoil.log"; exit 1; }

passed=0
failed=0
if LEVEL=cce BUILD_ROOT=$build CHECK_DB=$work/bad.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/bad.log" 2>&1 \
   && grep -q "^check_floorplan: PASS" "$work/bad.log"; then
  echo "not ok: the spoiled database passed"; failed=$((failed + 1))
else
  echo "ok: the spoiled database fails"; passed=$((passed + 1))
fi
for pattern in "has a 14.0[0-9]* um channel, over 12" "lies in a channel between pipes"; do
  if grep -Eq "FAIL: .*$pattern" "$work/bad.log"; then
    echo "ok: reported '$pattern'"; passed=$((passed + 1))
  else
    echo "not ok: '$pattern' not reported"; failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || { cat "$work/spoil.log"; grep -E "^(FAIL|pass)" "$work/bad.log"; }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
