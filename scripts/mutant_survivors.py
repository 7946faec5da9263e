#!/usr/bin/env python3
"""Check the survivors of the pipe's mutant draw, and see each check fail on a nearby mutant."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import cce_model as model  # noqa: E402
import make_cases  # noqa: E402

DESIGN = json.loads((ROOT / "designs/cce_pipe.json").read_text())
RUNS = DESIGN["bench"]["plusargs"]
PERIOD_NS = DESIGN["clocks"][0]["period_ns"]
CHECKERS = "tests/mutants/survivor_checks.sv"
LATENCY_LIMIT = 24
SPECIAL_CLASS = 5
SPECIAL_TILES = 64
SENT_PER_CLASS = 8


@dataclass
class Edit:
    file: str
    line: int
    old: str
    new: str


# Mutants as changes of the RTL text: the survivors of the draw as it names them, and for each a
# nearby mutant that changes behaviour. The line must hold the old text exactly once. "gap 22" is a
# second mutant next to 22 that the proof shows to change the second stage. Only the last tiles of
# class 6, which put field bits at every shift of that stage, catch it, so it stays as their check.
PASS2 = "rtl/cce_pass2.sv"
PUSH_STUCK = [Edit(PASS2, 684, "input int distance);", "input int distance, input int stuck = -1);"),
              Edit(PASS2, 482, "push(tag_32, control_8, 8)", "push(tag_32, control_8, 8, 105)")]
MUTANTS = {
    "2": ("'|acc[95:64]' stuck at 1 in holders_of_nonzero",
          [Edit("rtl/cce_pass1.sv", 282, "|acc[95:64] ?", "1'b1 ?")]),
    "near 2": ("'|acc[95:64]' stuck at 0 in holders_of_nonzero",
               [Edit("rtl/cce_pass1.sv", 282, "|acc[95:64] ?", "1'b0 ?")]),
    "6": ("pass2_idle stuck at 1 in the pipe's idle",
          [Edit("rtl/cce_pipe.sv", 283, "pass2_idle &&", "1'b1 &&")]),
    "near 6": ("pass2_idle stuck at 0 in the pipe's idle",
               [Edit("rtl/cce_pipe.sv", 283, "pass2_idle &&", "1'b0 &&")]),
    "10": ("bit 2 of room[9] stuck at 1 in 'room[b] > $signed(6'(o))' for b = 9, o = 2",
           [Edit(PASS2, 469, "room[b] > $signed(6'(o))",
                 "(b == 9 && o == 2 ? room[b] | 6'sd4 : room[b]) > $signed(6'(o))")]),
    "near 10": ("sign bit of room[9] stuck at 1 in the same compare",
                [Edit(PASS2, 469, "room[b] > $signed(6'(o))",
                      "(b == 9 && o == 2 ? room[b] | -6'sd16 : room[b]) > $signed(6'(o))")]),
    "22": ("'!control[p]' stuck at 1 for p = 105 in push(tag_32, control_8, 8)",
           PUSH_STUCK + [Edit(PASS2, 687, "!control[p]", "(p == stuck || !control[p])")]),
    "near 22": ("'!control[p]' stuck at 0 for p = 41 in push(tag_32, control_8, 8)",
                [PUSH_STUCK[0], Edit(PASS2, 482, "push(tag_32, control_8, 8)", "push(tag_32, control_8, 8, 41)"),
                 Edit(PASS2, 687, "!control[p]", "(p != stuck && !control[p])")]),
    "gap 22": ("'!control[p]' stuck at 0 for p = 105 in push(tag_32, control_8, 8)",
               PUSH_STUCK + [Edit(PASS2, 687, "!control[p]", "(p != stuck && !control[p])")]),
    "101": ("'!word_index[0]' stuck at 1 in the raw tail load",
            [Edit(PASS2, 511, "!word_index[0]", "1'b1")]),
    "near 101": ("'!word_index[0]' stuck at 0 in the raw tail load",
                 [Edit(PASS2, 511, "!word_index[0]", "1'b0")]),
}
PROOFS = (("10", "equivalent"), ("near 10", "different"), ("22", "equivalent"), ("near 22", "different"),
          ("gap 22", "different"))
BOUND = {"6": "pipe_idle", "101": "raw_tail"}


class Report:
    def __init__(self):
        self.failures = []
        self.count = 0

    def line(self, text):
        print(text, flush=True)

    def check(self, ok, text, failure="FAIL"):
        self.count += 1
        self.line(f"{'pass' if ok else failure}: {text}")
        if not ok:
            self.failures.append(text)


# RTL copies

def rtl_copy(work, key):
    folder = work / "rtl" / key.replace(" ", "_")
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if key == "original":
        return folder
    for edit in MUTANTS[key][1]:
        path = folder / edit.file
        lines = path.read_text().split("\n")
        if lines[edit.line - 1].count(edit.old) != 1:
            raise SystemExit(f"{edit.file}:{edit.line} does not hold '{edit.old}' once; the RTL has moved")
        lines[edit.line - 1] = lines[edit.line - 1].replace(edit.old, edit.new)
        path.write_text("\n".join(lines))
    return folder


# Proofs of the compaction survivors

def prove(work, key):
    folder = rtl_copy(work, key)
    miter = work / "proofs" / f"{key.replace(' ', '_')}.aig"
    miter.parent.mkdir(parents=True, exist_ok=True)
    log = miter.with_suffix(".log")
    start = time.time()
    environment = {"GOLD": str(ROOT / PASS2), "GATE": str(folder / PASS2), "MITER": str(miter)}
    with open(log, "w") as output:
        built = subprocess.run(["yosys", "-q", "-c", "tests/proofs/pass2_compaction.tcl"], cwd=ROOT,
                               env={**os.environ, **environment}, stdout=output,
                               stderr=subprocess.STDOUT)
        if built.returncode != 0:
            return "error", time.time() - start, f"yosys failed, see {log}"
        try:
            result = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; print_stats; strash; iprove"],
                                    capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            return "undecided", time.time() - start, "abc took over 900 s"
        output.write(result.stdout + result.stderr)
    answer = next((line.strip() for line in result.stdout.splitlines() if "SATISFIABLE" in line), "")
    if answer.startswith("UNSATISFIABLE"):
        return "equivalent", time.time() - start, answer
    if answer.startswith("SATISFIABLE"):
        return "different", time.time() - start, answer
    return "undecided", time.time() - start, f"no answer from abc, see {log}"


def run_proofs(work, report):
    for key, want in PROOFS:
        verdict, seconds, detail = prove(work, key)
        report.check(verdict == want,
                     f"proof, mutant {key} ({MUTANTS[key][0]}): {verdict}, {detail} [{seconds:.0f} s]")


# Bench builds and runs

def build_bench(work, key):
    folder = rtl_copy(work, key)
    objects = folder / "obj"
    sources = [str(folder / name) if name.startswith("rtl/") else str(ROOT / name)
               for name in DESIGN["files"] + DESIGN["bench"]["files"]] + [str(ROOT / CHECKERS)]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", str(objects),
               "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", DESIGN["bench"]["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "3",
               f"-I{ROOT / 'tb'}", f"-I{folder / 'rtl'}", f"-I{folder / 'rtl/macros'}", *sources]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
        make = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", "3", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    return objects / "bench"


def run_bench(bench, plusargs, cwd, log):
    command = [str(bench), "+verilator+seed+1", *plusargs.split(), f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=120)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, code = (expired.stdout or b"").decode() + "\nhung for 120 s\n", -1
    log.write_text(text)
    failed = code != 0 or "BENCH PASS" not in text or re.search(r"BENCH FAIL|%Error|Assertion failed", text)

    checks = {"pipe_idle": [0, 0, 0], "raw_tail": [0, 0, 0]}
    for line in text.splitlines():
        match = re.match(r"SURVIVOR CHECK (\w+) \S+: (\d+) \w+, (?:(\d+) with pass two busy, )?(\d+) differences",
                         line)
        if match:
            counts = [int(match.group(2)), int(match.group(3) or 0), int(match.group(4))]
            checks[match.group(1)] = [total + count for total, count in zip(checks[match.group(1)], counts)]
    latency = re.search(rf"FIGURE latency_class{SPECIAL_CLASS}_cycles (\d+)", text)
    return {"passed": not failed, "checks": checks, "latency": int(latency.group(1)) if latency else None,
            "first": next((line for line in text.splitlines() if "BENCH FAIL" in line or "hung" in line), "")}


def bench_runs(work, key, bench):
    logs = work / "runs" / key.replace(" ", "_")
    logs.mkdir(parents=True, exist_ok=True)
    results = {}
    for plusargs in RUNS:
        name = plusargs.lstrip("+").replace(" +", ",")
        results[name] = run_bench(bench, plusargs, ROOT, logs / f"{name}.log")
    return results


# Tiles on which mutant 2 acts, and the case folders that send them as the latency run's class 5

def holders(widths, counts, with_mutant):
    """Pass one's count of slot holders with a nonzero residual, with or without mutant 2."""
    slot_pixels = [15] + [sum(1 for count in counts[1:] if count > slot) for slot in range(1, model.SLOTS)]
    return sum(slot_pixels[slot] for slot in range(model.SLOTS)
               if any(widths[slot]) or (with_mutant and slot == 2))


def special_tiles():
    rng = random.Random(2)
    tiles = []
    while len(tiles) < SPECIAL_TILES:
        counts = [model.SLOTS] * model.PIXELS
        widths = [make_cases.split_width(rng, rng.randint(1, 3)) if slot != 2 else [0] * model.CHANNELS
                  for slot in range(model.SLOTS)]
        tile = make_cases.build_tile(rng, counts, widths)
        info = model.analyse(tile)
        assert not info["raw"] and holders(widths, counts, False) <= 53 < holders(widths, counts, True)
        tiles.append(tile)
    return tiles


def case_folders(work):
    cases = ROOT / "tests/cases"
    files = {name: (cases / f"{name}.memh").read_text().split("\n")
             for name in ("tiles", "sectors", "tags", "classes")}
    first = next(index for index, line in enumerate(files["classes"][1:]) if int(line, 16) == SPECIAL_CLASS)
    assert all(int(files["classes"][1 + first + index], 16) == SPECIAL_CLASS for index in range(SPECIAL_TILES))

    encoded = []
    lengths = []
    for tile in special_tiles():
        beats = model.tile_to_beats(tile)
        sectors, tag, info = model.encode(beats)
        assert model.decode(sectors, tag) == model.present(tile)
        encoded.append((beats, sectors + [0] * (model.RAW_SECTORS - len(sectors)), tag))
        lengths.append(info["length"])

    # The latency run sends every eighth tile of a class, so folder k puts tiles 8k to 8k + 7 there.
    folders = []
    for rotation in range(SPECIAL_TILES // SENT_PER_CLASS):
        folder = work / "cases" / str(rotation)
        (folder / "tests/cases").mkdir(parents=True, exist_ok=True)
        lines = {name: list(content) for name, content in files.items()}
        step = SPECIAL_TILES // SENT_PER_CLASS
        for index in range(SPECIAL_TILES):
            chosen = SENT_PER_CLASS * rotation + index // step + step * (index % step)
            beats, sectors, tag = encoded[chosen % SPECIAL_TILES]
            tile = first + index
            lines["tiles"][1 + 4 * tile:1 + 4 * tile + 4] = [f"{beat:0136x}" for beat in beats]
            lines["sectors"][1 + 9 * tile:1 + 9 * tile + 9] = [f"{sector:064x}" for sector in sectors]
            lines["tags"][1 + tile] = f"{tag:02x}"
        for name, content in lines.items():
            (folder / "tests/cases" / f"{name}.memh").write_text("\n".join(content))
        folders.append(folder)
    return folders, (min(lengths), max(lengths))


def latency_runs(work, key, bench, folders):
    logs = work / "runs" / key.replace(" ", "_")
    logs.mkdir(parents=True, exist_ok=True)
    return [run_bench(bench, "+test=latency", folder, logs / f"latency_cases_{index}.log")
            for index, folder in enumerate(folders)]


# Checks

def describe_runs(results):
    failed = [name for name, result in results.items() if not result["passed"]]
    text = f"{len(results) - len(failed)} of {len(results)} runs pass"
    if failed:
        text += f", {failed[0]} fails: {results[failed[0]]['first'].strip()}"
    return text


def totals(results, name):
    sums = [0, 0, 0]
    runs_with_difference = 0
    for result in results.values():
        values = result["checks"][name]
        sums = [total + value for total, value in zip(sums, values)]
        runs_with_difference += values[2] > 0
    return sums, runs_with_difference


def run_bench_checks(work, report, keys):
    benches = {}
    for key in keys:
        start = time.time()
        bench = build_bench(work, key)
        if bench is None:
            report.check(False, f"bench build of {key} failed, see {work / 'rtl' / key.replace(' ', '_')}/build.log")
            continue
        benches[key] = bench
        results = bench_runs(work, key, bench)
        passed = all(result["passed"] for result in results.values())
        elapsed = time.time() - start
        label = "the original RTL" if key == "original" else f"mutant {key} ({MUTANTS[key][0]})"

        if key == "original":
            report.check(passed, f"bench, {label}: {describe_runs(results)} [{elapsed:.0f} s]")
            (cycles, busy, differences), _ = totals(results, "pipe_idle")
            report.check(differences == 0 and busy > 0,
                         f"pipe_idle check for mutant 6, original RTL: {differences} differences in {cycles} "
                         f"pipe cycles, {busy} of them with pass two busy")
            (reads, _, differences), _ = totals(results, "raw_tail")
            report.check(differences == 0 and reads > 0,
                         f"raw_tail check for mutant 101, original RTL: {differences} differences in {reads} reads")
        elif key.split()[0] not in ("near", "gap"):
            report.check(passed,
                         f"bench, {label}: {describe_runs(results)}, survives as in the draw [{elapsed:.0f} s]")
        else:
            report.check(not passed, f"bench, {label}: {describe_runs(results)}, {'not ' if passed else ''}caught "
                                     f"[{elapsed:.0f} s]")
            number = key.split()[1]
            if key.startswith("near") and number in BOUND:
                (count, _, differences), runs = totals(results, BOUND[number])
                report.check(differences > 0, f"{BOUND[number]} check on mutant {key}: {differences} differences "
                                              f"in {runs} of {len(results)} runs")
    return benches


def run_latency_check(work, report, benches):
    folders, (shortest, longest) = case_folders(work)
    report.line(f"mutant 2: {SPECIAL_TILES} tiles with four fragments, no residual on slot 2, "
                f"L {shortest} to {longest}, sent {SENT_PER_CLASS} at a time as class {SPECIAL_CLASS} of the latency run")
    worst = {}
    for key in ("original", "2", "near 2"):
        if key not in benches:
            report.check(False, f"latency check on {key}: no bench")
            continue
        results = latency_runs(work, key, benches[key], folders)
        passed = all(result["passed"] for result in results)
        latencies = [result["latency"] for result in results if result["latency"] is not None]
        worst[key] = max(latencies) if len(latencies) == len(results) else None
        summary = (f"{sum(result['passed'] for result in results)} of {len(results)} runs pass, "
                   f"worst class {SPECIAL_CLASS} latency {worst[key]} cycles")
        if not passed:
            summary += ", " + next(result["first"].strip() for result in results if not result["passed"])
        if key == "near 2":
            report.check(not passed or worst[key] is None or worst[key] > LATENCY_LIMIT,
                         f"latency check on mutant {key} ({MUTANTS[key][0]}): {summary}, fails as it must")
        else:
            report.check(passed and worst[key] is not None and worst[key] <= LATENCY_LIMIT,
                         f"latency check on {'the original RTL' if key == 'original' else 'mutant 2'}: {summary}")
    if worst.get("original") is not None and worst.get("2") is not None:
        report.check(worst["2"] > worst["original"],
                     f"mutant 2 reaches the tiles: {worst['original']} cycles without it, {worst['2']} with it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="folder for copies, builds and logs")
    parser.add_argument("--only", choices=("proofs", "bench"),
                        help="the proofs, or the bench builds and their checks")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    report = Report()
    start = time.time()

    if args.only in (None, "proofs"):
        run_proofs(work, report)
    if args.only in (None, "bench"):
        benches = run_bench_checks(work, report, ["original", *MUTANTS])
        run_latency_check(work, report, benches)

    passed = report.count - len(report.failures)
    report.line(f"{passed} of {report.count} checks passed in {time.time() - start:.0f} s")
    report.line(f"mutant_survivors: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
