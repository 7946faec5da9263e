#!/usr/bin/env python3
"""Derive the pipe and top outlines from the pipe's synthesized area, and write them as Tcl."""

import argparse
import math
import re
from pathlib import Path

# Pipe
UTILIZATION = 0.53
# Growth of logic and scan flops after synthesis. The pipe built on a 5% allowance grew 5.1% at
# placement (repair buffers, resizing, taps) and 10.5% more through the clock tree, hold buffers and
# repair at global route, so that its final layout stood at 55.3% (runs/pipe_utilization.rst).
PLACE_ALLOWANCE = 0.05           # repair buffers, resizing and taps at placement
TREE_ALLOWANCE = 0.11            # clock tree, hold buffers and repair after placement
SCAN_FLOP_GROWTH = 1.35 * 0.27 - 1.08 * 0.27   # SDFHx1 over DFFHQNx1, um2
ARRAYS = {"fakeram7_64x256": 3, "fakeram7_64x28": 2}
PIPE_INSET = (0.432, 0.54)       # core to die: 8 sites, 2 rows
MACRO_HALO = 2.0
ARRAY_GAP = 3.24
MIN_DATAPATH = 40.0              # between the two array columns
SOUTH_BAND = 12.0                # interface flops under the west column
PIPE_PIN_PITCH = 0.096

# Top
ASPECT = 1.4
# The first global route of the top, on a 55.08 um strip, used 114% of the horizontal tracks at the
# busiest cut and 90% or more over the middle 200 um; 75 um brings that to about 85%.
STRIP = 75.06                    # 278 rows of top-level logic under the near row
CHANNEL = 10.044                 # 186 sites between pipes
ROW_CHANNEL = 10.26              # 38 rows between the pipe rows
NORTH_MARGIN = 4.968             # above the far row, less the rounding
MIN_SIDE_MARGIN = 4.968          # west and east of the pipes
TOP_INSET = (0.432, 0.54)
TOP_PIN_PITCH = 0.336
PIN_SPREAD = 1.07                # pins skip the M5 straps

SITE = 0.054
ROW = 0.27


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def macro_size(platform, name):
    text = (Path(platform) / "lef" / f"{name}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        raise SystemExit(f"outline: no SIZE in {name}.lef")
    return float(match.group(1)), float(match.group(2))


def synthesis_figures(stat_path):
    text = Path(stat_path).read_text()
    area = re.search(r"Chip area for module '\\\w+': ([\d.]+)", text)
    if not area:
        raise SystemExit(f"outline: no chip area in {stat_path}")
    flops = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(DFF\w+)$", text, re.M))
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    if flops == 0 or not cells:
        raise SystemExit(f"outline: no flop or cell count in {stat_path}")
    return float(area.group(1)), flops, int(cells.group(1))


def pin_count(path):
    return sum(1 for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="the pipe's synth_stat.rpt")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pins", default="pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    logic, flops, cells = synthesis_figures(args.stat)
    scan = flops * SCAN_FLOP_GROWTH
    placement = PLACE_ALLOWANCE * (logic + scan)
    tree = TREE_ALLOWANCE * (logic + scan)
    sizes = {name: macro_size(args.platform, name) for name in ARRAYS}
    arrays = sum(count * sizes[name][0] * sizes[name][1] for name, count in ARRAYS.items())
    used = logic + scan + placement + tree + arrays
    core = used / UTILIZATION

    # Pipe: the core is as tall as the west array column with its halo and the south band, and as
    # wide as the utilization then needs.
    inset_x, inset_y = 2 * PIPE_INSET[0], 2 * PIPE_INSET[1]
    color_w, color_h = sizes["fakeram7_64x256"]
    pointer_w, pointer_h = sizes["fakeram7_64x28"]
    column = pointer_h + color_h + color_h + 2 * ARRAY_GAP
    core_height = column + MACRO_HALO + SOUTH_BAND
    core_width = core / core_height
    pipe_width = snap_up(core_width + inset_x, SITE)
    pipe_height = snap_up(core_height + inset_y, ROW)

    # Top: the strip, two pipe rows, the row channel and the north margin give the height, and the
    # margins west and east of the pipes make the width 1.4 times that.
    top_height = snap_up(STRIP + 2 * pipe_height + ROW_CHANNEL + NORTH_MARGIN, ROW)
    # the west margin is snapped to the site, and the east margin takes what is left
    top_width = round(snap_down(ASPECT * top_height + 1e-6, SITE), 3)
    side_margin = snap_down((top_width - 3 * pipe_width - 2 * CHANNEL) / 2, SITE)
    east_margin = round(top_width - 3 * pipe_width - 2 * CHANNEL - side_margin, 3)
    north_margin = round(top_height - (STRIP + 2 * pipe_height + ROW_CHANNEL), 3)

    # Utilization that the allowances give on the snapped core, placed and final
    placed_utilization = (used - tree) / ((pipe_width - inset_x) * (pipe_height - inset_y))
    final_utilization = used / ((pipe_width - inset_x) * (pipe_height - inset_y))

    # Fit of the arrays and pins
    core_w = pipe_width - inset_x
    core_h = pipe_height - inset_y
    south_band = core_h - column - MACRO_HALO
    datapath = core_w - 2 * (color_w + MACRO_HALO)
    pipe_pins = pin_count(Path(args.pins) / "cce_pipe.south.pins")
    top_pins = pin_count(Path(args.pins) / "cce.south.pins")
    problems = []
    if south_band < SOUTH_BAND:
        problems.append(f"the west array column leaves {south_band:.1f} um under it, under {SOUTH_BAND}")
    if datapath < MIN_DATAPATH:
        problems.append(f"the array columns leave {datapath:.1f} um between them, under {MIN_DATAPATH}")
    if pipe_pins * PIPE_PIN_PITCH * PIN_SPREAD > pipe_width:
        problems.append(f"{pipe_pins} pipe pins do not fit on {pipe_width} um")
    if top_pins * TOP_PIN_PITCH * PIN_SPREAD > top_width:
        problems.append(f"{top_pins} top pins do not fit on {top_width} um")
    if min(side_margin, east_margin) < MIN_SIDE_MARGIN:
        problems.append(f"side margins {side_margin} and {east_margin} um under {MIN_SIDE_MARGIN}")

    rows = [
        ("pipe logic and flops (synthesis)", f"{cells:,} cells", logic),
        (f"scan flops ({flops:,} x {SCAN_FLOP_GROWTH:.4f})", "", scan),
        (f"repair and taps at placement ({PLACE_ALLOWANCE:.0%})", "", placement),
        (f"clock tree, hold and later repair ({TREE_ALLOWANCE:.0%})", "", tree),
        ("arrays", "", arrays),
        ("total", "", used),
        (f"pipe core at {UTILIZATION:.0%}", "", core),
    ]
    report = [f"# {name:<38} {note:>14} {value:10.1f} um2" for name, note, value in rows]
    report += [
        f"# pipe core {core_w:.3f} x {core_h:.3f} um ({core_w * core_h:.1f} um2), die {pipe_width} x {pipe_height} um",
        f"# placed utilization {placed_utilization:.1%}, final {final_utilization:.1%}",
        f"# arrays: {datapath:.1f} um between the columns, {south_band:.1f} um under the west column",
        f"# top die {top_width} x {top_height} um ({top_width / top_height:.3f}:1), strip {STRIP} um,"
        f" side margins {side_margin} and {east_margin} um, north margin {north_margin} um",
    ]
    print("\n".join(line[2:] for line in report))
    if problems:
        raise SystemExit("outline: " + "; ".join(problems))

    tcl = [
        f"# Written by scripts/outline.py from {args.stat}",
        *report,
        f"set pipe_die_area {{0 0 {pipe_width} {pipe_height}}}",
        f"set pipe_core_area {{{PIPE_INSET[0]} {PIPE_INSET[1]} {round(pipe_width - PIPE_INSET[0], 3)} {round(pipe_height - PIPE_INSET[1], 3)}}}",
        f"set pipe_placed_utilization {placed_utilization:.4f}",
        f"set pipe_final_utilization {final_utilization:.4f}",
        f"set top_die_area {{0 0 {top_width} {top_height}}}",
        f"set top_core_area {{{TOP_INSET[0]} {TOP_INSET[1]} {round(top_width - TOP_INSET[0], 3)} {round(top_height - TOP_INSET[1], 3)}}}",
        f"set top_strip_top {STRIP}",
        f"set top_channel {CHANNEL}",
        f"set top_row_channel {ROW_CHANNEL}",
        f"set top_first_pipe_x {side_margin}",
        f"set top_pin_pitch {TOP_PIN_PITCH}",
        f"set array_gap {ARRAY_GAP}",
    ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(tcl) + "\n")


if __name__ == "__main__":
    main()
