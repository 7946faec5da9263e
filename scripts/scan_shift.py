#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in Icarus and check what comes out."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 200


def fail(message):
    print(f"FAIL: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def module_texts(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return dict(re.findall(r"\bmodule\s+([\\\w$]+)(.*?)\bendmodule", text, flags=re.S))


def ports(body):
    """Port names, directions and widths, from the declarations of a module."""
    found = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        if width:
            high, low = (int(bound) for bound in width.strip("[] ").split(":"))
            width = abs(high - low) + 1
        else:
            width = 1
        for name in names.split(","):
            found.append((name.strip(), direction, width))
    return found


def instanced_cells(body):
    return set(re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", body, flags=re.M))


def scan_flops(module, modules):
    """Scan flops under a module, through the netlists' own modules."""
    count = 0
    for cell in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", modules[module], flags=re.M):
        if cell in modules:
            count += scan_flops(cell, modules)
        elif cell.startswith("SDF"):
            count += 1
    return count


def read_chains(path):
    lengths = []
    for number, line in enumerate(Path(path).read_text().splitlines()):
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit() or int(words[0]) != number:
            fail(f"{path}: can't read line {number + 1}: {line}")
        lengths.append(int(words[1]))
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def testbench(top, top_ports, patterns, cycles, chains):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, direction, width in top_ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name, _, _ in top_ports)});")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{patterns}", pattern);')
    for name, direction, _ in top_ports:
        if direction != "input":
            continue
        # Shift mode, clocks low, resets released and every functional input at 0
        value = "1" if name in ("scan_en", "scan_mode", "rst_n", "ahb_hresetn") else "0"
        if name != "scan_in":
            lines.append(f"    {name} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2 - 1};")
    lines.append('      $display("OUT %0d %b", cycle, scan_out);')
    lines.append("      #1;")
    clocks = [name for name, direction, _ in top_ports if direction == "input" and name in ("clk", "hclk")]
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append(f"      #{SHIFT_PERIOD_NS // 2};")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append("    end")
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's netlist with the stitched chains")
    parser.add_argument("--chains", required=True, help="scan_chains.rpt of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the testbench, the build and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *args.block, *args.models]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in [args.netlist, *args.block]:
        modules.update(module_texts(path))
    level = module_texts(args.netlist)
    used = set().union(*(instanced_cells(body) for body in level.values()))
    tops = [name for name in level if name not in used]
    if len(tops) != 1:
        fail(f"{args.netlist}: wanted one top module, found {tops}")
    top = tops[0]
    top_ports = ports(level[top])
    widths = {name: width for name, _, width in top_ports}
    lengths = read_chains(args.chains)
    if widths.get("scan_in") != len(lengths) or widths.get("scan_out") != len(lengths):
        fail(f"{top} has {widths.get('scan_in')} scan inputs and {widths.get('scan_out')} outputs, and the report lists {len(lengths)} chains")

    flops = scan_flops(top, modules)
    if flops != sum(lengths):
        fail(f"{top} has {flops} scan flops, and the chains in the report hold {sum(lengths)}")

    defined = set()
    for path in args.models:
        defined |= set(module_texts(path))
    missing = set().union(*(instanced_cells(body) for body in modules.values())) - set(modules) - defined
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")

    # Random pattern, one line a cycle with chain 0 in the last column
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    bits = [[generator.randint(0, 1) for _ in lengths] for _ in range(cycles)]
    (work / "pattern.memb").write_text("".join("".join(str(row[c]) for c in reversed(range(len(lengths)))) + "\n" for row in bits))
    (work / "scan_shift_tb.v").write_text(testbench(top, top_ports, (work / "pattern.memb").resolve(), cycles, len(lengths)))

    sources = [work / "scan_shift_tb.v", args.netlist, *args.block, *args.models]
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", *map(str, sources)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()))
        fail(f"iverilog failed, see {work / 'compile.log'}")
    try:
        result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {args.timeout} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the simulation did not finish")

    outputs = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == "OUT":
            outputs[int(words[1])] = words[2][::-1]
    if len(outputs) != cycles:
        fail(f"{len(outputs)} output samples for {cycles} cycles")

    # Each output against the bit that entered one chain length earlier, inverted by an odd chain
    failures = 0
    print(f"netlist   {args.netlist}")
    print(f"top       {top}, {len(lengths)} chains of {flops} scan flops, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns")
    for chain, length in enumerate(lengths):
        inversion = length % 2
        wanted = [str(bits[t - length][chain] ^ inversion) for t in range(length, cycles)]
        got = [outputs[t][chain] for t in range(length, cycles)]
        wrong = sum(1 for a, b in zip(wanted, got) if a != b)
        if wrong == 0:
            print(f"pass: chain {chain}, {length} flops, {'inverting' if inversion else 'not inverting'}")
            continue
        failures += 1
        unknown = sum(1 for bit in got if bit not in "01")
        # The length and polarity that the output does follow, if any
        seen = None
        for delay in range(1, cycles - 20):
            for flip in (0, 1):
                if all(outputs[t][chain] == str(bits[t - delay][chain] ^ flip) for t in range(delay, cycles)):
                    seen = (delay, flip)
                    break
            if seen:
                break
        detail = f"{wrong} of {len(got)} bits wrong, {unknown} unknown"
        if seen:
            detail += f"; the output follows the input after {seen[0]} flops, {'inverted' if seen[1] else 'not inverted'}"
        print(f"FAIL: chain {chain} ({length} flops in the report): {detail}")

    if failures:
        print(f"scan_shift: FAIL ({failures} chains)")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
