#!/usr/bin/env python3
"""Count a netlist's cell instances against the approved ASAP7 list."""

import argparse
import collections
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify", "`timescale"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w+|TAPCELL\w*)_ASAP7_75t_")
SLVT_MAX_SHARE = 0.32


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text.split(";")


def read_netlist(path):
    """Module name to a list of (cell, instance) pairs."""
    modules = collections.OrderedDict()
    current = None
    for statement in statements(Path(path).read_text()):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            current = None
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            current = re.search(r"\bmodule\s+([\\\w$]+)", statement).group(1)
            modules[current] = []
            continue
        if current is None or words[0] in KEYWORDS:
            continue
        found = re.match(r"\s*([\\\S]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", statement, flags=re.S)
        if not found:
            raise SystemExit(f"count_cells: can't read statement in {current}: {statement.strip()[:120]}")
        modules[current].append((found.group(1), found.group(3)))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="netlists, the top's first; a hardened block's own netlist is counted in each instance")
    parser.add_argument("--approved", default="build/lib/approved_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="a hard macro or hardened block allowed in the netlist")
    parser.add_argument("--top", help="top module; default: the one no other module instantiates")
    args = parser.parse_args()

    approved = set(Path(args.approved).read_text().split())
    if not approved:
        raise SystemExit("count_cells: the approved list is empty")
    modules = collections.OrderedDict()
    for path in args.netlist:
        if not Path(path).is_file():
            raise SystemExit(f"count_cells: {path} is missing")
        modules.update(read_netlist(path))
    if not modules:
        raise SystemExit(f"count_cells: no module in {' '.join(args.netlist)}")

    used = {cell for instances in modules.values() for cell, _ in instances}
    top = args.top or next((name for name in modules if name not in used), None)
    if top not in modules:
        raise SystemExit(f"count_cells: top module {top} not found")

    # flatten through the netlist's own modules
    counts = collections.Counter()
    pending = [(top, 1)]
    while pending:
        module, copies = pending.pop()
        for cell, _ in modules[module]:
            if cell in modules:
                pending.append((cell, copies))
            else:
                counts[cell] += copies

    outside = {cell: count for cell, count in counts.items() if cell not in approved and cell not in args.macro}
    macros = sum(count for cell, count in counts.items() if cell in args.macro)
    physical = sum(count for cell, count in counts.items() if PHYSICAL.match(cell))
    logic = sum(counts.values()) - macros - physical
    by_threshold = collections.Counter()
    for cell, count in counts.items():
        if cell in args.macro or PHYSICAL.match(cell):
            continue
        threshold = cell.rsplit("_ASAP7_75t_", 1)[-1] if "_ASAP7_75t_" in cell else "other"
        by_threshold[threshold] += count
    slvt_share = by_threshold["SL"] / logic if logic else 0.0

    print(f"netlist      {' '.join(args.netlist)}")
    print(f"top          {top}")
    print(f"cells        {logic}")
    print(f"macros       {macros}")
    print(f"physical     {physical}")
    for threshold in ("L", "R", "SL", "other"):
        if by_threshold[threshold]:
            print(f"vt_{threshold:<9s} {by_threshold[threshold]} ({100.0 * by_threshold[threshold] / logic:.1f}%)")
    print(f"slvt_share   {100.0 * slvt_share:.1f}% (limit {100.0 * SLVT_MAX_SHARE:.0f}%)")
    for cell, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {count:8d} {cell}")

    failed = False
    for cell, count in sorted(outside.items()):
        print(f"FAIL: {count} instances of {cell}, which is not on the approved list")
        failed = True
    if logic == 0:
        print("FAIL: no standard cell counted")
        failed = True
    if slvt_share > SLVT_MAX_SHARE:
        print(f"FAIL: SLVT is {100.0 * slvt_share:.1f}% of cells")
        failed = True
    print("count_cells: FAIL" if failed else "count_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
