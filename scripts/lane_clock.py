#!/usr/bin/env python3
"""Every run of the testbench on the RTL with each lane's gated clock checked against the specification."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tb" / "lane_clock_check.sv"
CELL_MODELS = ROOT / "tb" / "cell_models.sv"

# the spoiled design holds the last lane's clock gate open
SPOIL_FROM = ".enable(enable | lane_busy),"
SPOIL_TO = ".enable(enable | lane_busy | (LANE == LANES - 1)),"

LANE_LINE = re.compile(r"LANE_CLOCK lane (\d+): (\d+) edges where it runs, (\d+) stopped cycles "
                       r"\((\d+) after a sequence\), (\d+) failures")
FACT_LINE = re.compile(r"LANE_CLOCK symbols outside the lane enable (\d+), "
                       r"sweep reads meeting a residual or the pass (\d+)")


def sram_models(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("error: PDK_ROOT is not set")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    files = [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{macro}.v" for macro in macros]
    for path in files:
        if not path.exists():
            raise SystemExit(f"error: {path} not found")
    return files


def lane_count(rtl):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", (rtl / "cpi_pkg.sv").read_text())
    if not match:
        raise SystemExit("error: no LANES in cpi_pkg.sv")
    return int(match.group(1))


def check_cells(sources):
    """Every kit cell in the RTL must have a model here."""
    modelled = set(re.findall(r"^module\s+(\w+)", CELL_MODELS.read_text(), re.M))
    used = set()
    for path in sources:
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s+\w+\s*\(", path.read_text(), re.M))
    missing = sorted(used - modelled)
    if missing:
        raise SystemExit(f"error: no model of {', '.join(missing)} in {CELL_MODELS.relative_to(ROOT)}")


def build(design, rtl, out, jobs, timeout):
    sources = [rtl / Path(path).relative_to("rtl") for path in design["files"]]
    check_cells(sources)
    bench = [ROOT / path for path in design["bench"]["files"]]
    includes = [f"-I{rtl}"] + [f"-I{ROOT / path}" for path in design["bench"]["inc"]]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"),
               "-o", "bench", *includes, str(CELL_MODELS), *map(str, sram_models(design["macros"])),
               *map(str, sources), *map(str, bench), str(CHECKER)]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (out / "obj" / "bench").exists():
        raise SystemExit(f"error: verilator failed ({result.returncode}), see {out / 'build.log'}")
    print(f"built in {time.time() - started:.0f} s")
    return out / "obj" / "bench"


def run_logged(command, log, timeout):
    """Run a bench binary from the root; returns its output, exit status (None on a time-out) and time."""
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = f"timed out after {timeout} s\n"
        status = None
    log.write_text(" ".join(command) + "\n" + text)
    return text, status, time.time() - started


def run(binary, plusargs, period, out, lanes, timeout):
    """One bench run; returns its name, problems, lane figures and time."""
    name = ",".join(part.lstrip("+") for part in plusargs.split())
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    text, status, seconds = run_logged(command, out / f"run.{name}.log", timeout)

    problems = []
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        problems.append(f"exit status {status}")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append("no BENCH PASS")
    problems += [line.strip() for line in lines if "lane clock:" in line][:3]
    problems += [line.strip() for line in lines if line.startswith("%Error") or "Assertion failed" in line][:1]

    figures = {}
    for match in LANE_LINE.finditer(text):
        figures[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if int(match.group(5)) != 0:
            problems.append(f"lane {match.group(1)}: {match.group(5)} failures")
    if sorted(figures) != list(range(lanes)):
        problems.append(f"lane clock figures for lanes {sorted(figures)}, expected 0 to {lanes - 1}")
    facts = FACT_LINE.search(text)
    if not facts:
        problems.append("no line on the two facts")
    elif facts.group(1) != "0" or facts.group(2) != "0":
        problems.append(f"facts broken: {facts.group(1)} symbols outside the enable, {facts.group(2)} sweep collisions")
    return name, problems, figures, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "lane_clock")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and parallel runs")
    parser.add_argument("--spoil", action="store_true",
                        help="hold the last lane's clock gate open and expect every run to fail")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, for a copy with a fault in it")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    if shutil.which("verilator") is None:
        print("error: verilator not found")
        return 1
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    rtl = args.rtl.resolve()
    if args.spoil:
        rtl = args.out / "rtl"
        shutil.copytree(args.rtl, rtl)
        lane = rtl / "cpi_lane.sv"
        text = lane.read_text()
        if text.count(SPOIL_FROM) != 1:
            print(f"error: the spoil does not apply, {SPOIL_FROM} found {text.count(SPOIL_FROM)} times")
            return 2
        lane.write_text(text.replace(SPOIL_FROM, SPOIL_TO))
    lanes = lane_count(rtl)

    binary = build(design, rtl, args.out, args.jobs, args.timeout)
    period = design["clocks"][0]["period_ns"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, period, args.out, lanes, args.timeout),
                                design["bench"]["plusargs"]))

    print(f"{'run':28} {'verdict':8} {'running':>9} {'stopped':>9} {'after seq':>10} {'s':>5}")
    failed = 0
    running = 0
    after_sequence = 0
    for name, problems, figures, seconds in results:
        lane0 = figures.get(0, [0, 0, 0, 0])
        running += lane0[0]
        after_sequence += lane0[2]
        print(f"{name:28} {'FAIL' if problems else 'PASS':8} {lane0[0]:9} {lane0[1]:9} {lane0[2]:10} {seconds:5.1f}")
        shown = [problem for problem in problems if "lane clock:" in problem][:1] if args.spoil else problems
        for problem in shown:
            print(f"    {problem}")
        failed += bool(problems)

    if args.spoil:
        caught = sum(any("lane clock:" in problem for problem in problems) for _, problems, _, _ in results)
        if caught == len(results):
            print("spoiled design failed in every run on the lane clock, as expected")
            return 0
        print(f"spoiled design: only {caught} of {len(results)} runs failed on the lane clock, so the check is blind")
        return 1

    if running == 0 or after_sequence == 0:
        print("error: no run clocked a lane or reached the cycles after a sequence, so nothing was checked")
        return 1
    print(f"lane clock: {len(results) - failed} of {len(results)} runs pass, lane 0 checked at {running} running "
          f"and {after_sequence} stopped edges after a sequence")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
