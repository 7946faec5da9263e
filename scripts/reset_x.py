#!/usr/bin/env python3
"""Run the reset testbench of a level in Icarus, on its RTL or on netlists, and read its verdict."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

BENCHES = {"cce": ("tb/reset_x_tb.sv", "reset_x_tb"), "cce_pipe": ("tb/reset_x_pipe_tb.sv", "reset_x_pipe_tb")}


def fail(message):
    print(f"FAIL: {message}")
    print("reset_x: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("sources", nargs="*", help="netlists and models; default: the level's RTL from designs/LEVEL.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_intermixed_args()

    bench, top = BENCHES[args.level]
    sources = args.sources or json.loads(Path(f"designs/{args.level}.json").read_text())["files"]
    for path in [bench, *sources]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    command = ["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", top, bench, *sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()))
        fail(f"iverilog failed, see {work / 'compile.log'}")
    try:
        result = subprocess.run(["vvp", "-n", str(work / "reset_x.vvp")], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {args.timeout} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    print(f"{args.level} on {'the given files' if args.sources else 'the RTL'}")
    for line in lines:
        if line.startswith("FAIL") or " finished at " in line:
            print(line)
    if result.returncode != 0 or verdicts != ["RESET X PASS"]:
        fail("the testbench did not pass" if verdicts else "the testbench gave no verdict")
    print("reset_x: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
