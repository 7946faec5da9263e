#!/usr/bin/env python3
"""Approved ASAP7 cell list and its dont-use complement, from the installed LEF and Liberty."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
WIDE_AND_OR = re.compile(r"^(AO|OA|AOI|OAI)(\d+)$")
DRIVE = re.compile(r"^(?P<function>.+?)x(?P<drive>\d*p?\d+)(?P<variant>[A-Za-z]*)$")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def lef_macros(path):
    macros = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = "CORE"
            elif words[0] == "CLASS" and name is not None and name in macros and macros[name] == "CORE":
                macros[name] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def liberty_cells(paths):
    """Cell name to its kind: 'flop', 'latch', 'clock_gate' or 'logic'."""
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    for path in paths:
        current = None
        with open_text(path) as liberty:
            for line in liberty:
                found = cell_start.match(line)
                if found:
                    current = found.group(1)
                    cells.setdefault(current, "logic")
                    continue
                if current is None:
                    continue
                if re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                    cells[current] = "clock_gate"
                elif re.match(r"^\s*ff\s*\(", line) and cells[current] == "logic":
                    cells[current] = "flop"
                elif re.match(r"^\s*latch\s*\(", line) and cells[current] == "logic":
                    cells[current] = "latch"
    return cells


def removal_reason(name, lef_class, kind, threshold):
    if lef_class.split()[-1] in PHYSICAL_CLASSES:
        return None
    base = name.rsplit("_ASAP7_75t_", 1)[0]
    drive = DRIVE.match(base)
    if drive and "p" in drive.group("drive"):
        return "fractional drive"
    if drive:
        wide = WIDE_AND_OR.match(drive.group("function"))
        if wide and sum(int(digit) for digit in wide.group(2)) >= 7:
            return "AND-OR or OR-AND of seven or more inputs"
    if threshold == "SLVT" and kind in ("flop", "latch", "clock_gate"):
        return "SLVT " + kind.replace("_", " ")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/lib")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    approved, removed = [], []
    reasons = {}
    for threshold, tag in THRESHOLDS.items():
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        libs = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{threshold}_SS_nldm_*.lib*"))
        libs = [path for path in libs if "FAKE" not in path.name]
        if not lef.exists() or not libs:
            sys.exit(f"cell_list: missing LEF or Liberty for {threshold} under {platform}")
        macros = lef_macros(lef)
        kinds = liberty_cells(libs)
        for name, lef_class in sorted(macros.items()):
            physical = lef_class.split()[-1] in PHYSICAL_CLASSES
            if not physical and name not in kinds:
                sys.exit(f"cell_list: {name} is in {lef.name} but in no {threshold} Liberty file")
            reason = removal_reason(name, lef_class, kinds.get(name, "logic"), threshold)
            if reason:
                removed.append(name)
                reasons[reason] = reasons.get(reason, 0) + 1
            else:
                approved.append(name)
        missing = sorted(set(kinds) - set(macros))
        if missing:
            sys.exit(f"cell_list: {len(missing)} {threshold} Liberty cells have no LEF macro, such as {missing[0]}")

    (out / "approved_cells.txt").write_text("\n".join(approved) + "\n")
    (out / "dont_use_cells.txt").write_text("\n".join(removed) + "\n")
    (out / "dont_use.tcl").write_text("set ::approved_dont_use {\n" + "".join(f"  {name}\n" for name in removed) + "}\n")
    (out / "yosys_dont_use.txt").write_text(" ".join(f"-dont_use {name}" for name in removed) + "\n")

    print(f"cell_list: {len(approved) + len(removed)} cells read, {len(approved)} approved, {len(removed)} removed")
    for reason, count in sorted(reasons.items()):
        print(f"cell_list:   {count:4d} {reason}")
    for threshold, tag in THRESHOLDS.items():
        count = sum(1 for name in approved if name.endswith("_ASAP7_75t_" + tag))
        print(f"cell_list:   {count:4d} approved {threshold}")


if __name__ == "__main__":
    main()
