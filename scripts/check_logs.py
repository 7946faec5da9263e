#!/usr/bin/env python3
"""Fail on flow logs that show an SDC object matching nothing, an error, or a missing log."""

import re
import sys
from pathlib import Path

PROBLEMS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found\."),
    re.compile(r"\[WARNING STA-\d+\] no valid objects specified"),
    re.compile(r"\[WARNING STA-\d+\] .* matched no"),
    re.compile(r"\[ERROR "),
    re.compile(r"^Error: "),
]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: check_logs.py LOG...")
    failed = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.exists():
            print(f"FAIL: {path} is missing")
            failed += 1
            continue
        hits = [line.rstrip() for line in path.read_text(errors="replace").splitlines() if any(p.search(line) for p in PROBLEMS)]
        for line in hits[:10]:
            print(f"FAIL: {path.name}: {line}")
        failed += len(hits)
        if not hits:
            print(f"pass: {path}")
    print("check_logs: FAIL" if failed else "check_logs: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
