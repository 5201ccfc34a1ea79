#!/usr/bin/env python3
"""Directed tests of marfik_cpi at its ports, run with Verilator on the RTL."""

import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from lane_clock import CELL_MODELS, ROOT, check_cells, lane_count, run_logged, sram_models

sys.path.insert(0, str(ROOT / "model"))

import cpi_model as cm
import weights

BENCH = ROOT / "tb" / "marfik_cpi_directed_tb.sv"
TOP = "marfik_cpi_directed_tb"
TESTS = ("core_reset_edges", "window_commit", "pass_cycles")
OTHER_LANES = 6

# the tenth block meets a WINDOW write with PERIOD 100, where a gap of 1,476 restarts N = 8 but not N = 56
WINDOW_PERIOD = 100
WINDOW_GAP = 1476
WINDOW_BLOCKS = 10
WEIGHT_PERIOD = 1476
WEIGHT_WORDS = list(range(0, 8)) + list(range(192, 248))

VERDICT = re.compile(r"^DIRECTED (PASS|FAIL) (\w+)")


def window_symbols():
    """Ten blocks whose phase bends from block to block, so that a fit over eight of them is far from zero."""
    symbols = []
    for block in range(WINDOW_BLOCKS):
        angle = 0.01 * block + 0.004 * block * block
        for s in range(cm.BLOCK_SYMBOLS):
            turn = 2.0 * math.pi * (angle + 0.001 * s)
            symbols.append((s == 0, WINDOW_GAP, round(300.0 * math.cos(turn)), round(300.0 * math.sin(turn))))
    return symbols


def window_outcome(lanes, words, symbols, period, write_window):
    model = cm.CpiModel(lanes)
    for word in WEIGHT_WORDS:
        model.weights[word] = words[word]
    config = [(cm.ADDR_PERIOD, period), (cm.ADDR_CTRL, 0x7)]
    between = [(WINDOW_BLOCKS - 1, cm.ADDR_CTRL, 0x1)] if write_window else []
    records, counters = cm.run_case(config, symbols, between, lanes, model)
    status = model.apb_read(cm.ADDR_STATUS)[0]
    return records, status, counters["err_restart"]


def write_hex(path, digits, values):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def window_data(lanes, out):
    """Weights, symbols and the model's outcomes for the WINDOW test."""
    words = weights.weight_words(WEIGHT_PERIOD)
    symbols = window_symbols()
    short, short_status, short_restarts = window_outcome(lanes, words, symbols, WINDOW_PERIOD, True)
    long, long_status, long_restarts = window_outcome(lanes, words, symbols, WINDOW_PERIOD, False)
    mixed, _, _ = window_outcome(lanes, words, symbols, WEIGHT_PERIOD, True)

    # Either whole window leaves the tenth block unfitted, and only the mixed one fits it.
    if short != long or len(short) != 3 * WINDOW_BLOCKS:
        raise SystemExit("error: the model gives other records for N = 8 and N = 56")
    if (short_status >> 8) & 0xFF != 1 or short_restarts != 1 or (long_status >> 8) & 0xFF != WINDOW_BLOCKS:
        raise SystemExit("error: the model gives no restart with N = 8 or one with N = 56")
    if short[-1][2] != 0 or mixed[-1][2] == 0:
        raise SystemExit("error: the stimulus does not tell a fit with N = 8 from none")

    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "weights.hex", 16, words)
    write_hex(out / "window.sym", 10, [(int(start) << 36) | (gap << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)
                                       for start, gap, i, q in symbols])
    write_hex(out / "window.exp", 27, [(kind << 104) | (block << 96) | data for kind, block, data in short])
    write_hex(out / "window.sum", 24, [short_status, short_restarts, long_status, long_restarts, mixed[-1][2]])
    data = mixed[-1][2]
    print(f"window data, {lanes} lanes: refined record {data >> 64:08x} {(data >> 32) & 0xFFFFFFFF:08x} {data & 0xFFFFFFFF:08x} "
          f"for a fit with N = 8 and no restart, zero for either whole window")


def lane_copy(rtl, lanes, out):
    """A copy of the RTL with another LANES."""
    copy = out / f"rtl_{lanes}"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    package = copy / "cpi_pkg.sv"
    text, count = re.subn(r"(localparam\s+int\s+LANES\s*=\s*)\d+(\s*;)", rf"\g<1>{lanes}\g<2>", package.read_text())
    if count != 1:
        raise SystemExit("error: no LANES in cpi_pkg.sv")
    package.write_text(text)
    return copy


def build(design, rtl, out, jobs, timeout):
    sources = [rtl / Path(path).relative_to("rtl") for path in design["files"]]
    check_cells(sources)
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "--Mdir", str(out / "obj"), "-o", "bench", f"-I{rtl}", str(CELL_MODELS),
               *map(str, sram_models(design["macros"])), *map(str, sources), str(BENCH)]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        (out / "build.log").write_text(result.stdout + result.stderr)
        status = result.returncode
    except subprocess.TimeoutExpired:
        (out / "build.log").write_text(f"timed out after {timeout} s\n")
        status = None
    binary = out / "obj" / "bench"
    if status != 0 or not binary.exists():
        return None, f"verilator failed ({status}), see {out / 'build.log'}"
    return binary, f"built in {time.time() - started:.0f} s"


def run(binary, test, lanes, data, out, timeout):
    """One test; returns (passed, lines to show, seconds)."""
    command = [str(binary), "+verilator+seed+1", f"+test={test}", f"+lanes={lanes}", f"+data={data}"]
    text, status, seconds = run_logged(command, out / f"{test}.log", timeout)

    lines = text.splitlines()
    verdicts = [match.groups() for match in map(VERDICT.match, lines) if match]
    shown = [line for line in lines if f" {test}: " in line or line.startswith(f"{test}: ")]
    if status != 0 or verdicts != [("PASS", test)]:
        if not verdicts:
            shown.append(f"no verdict, exit status {status}: {lines[-1] if lines else 'no output'}")
        return False, shown, seconds
    return True, [line for line in shown if line.startswith(f"{test}: ")], seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "directed")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and parallel runs")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, for a copy with a change in it")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    if shutil.which("verilator") is None:
        print("error: verilator not found")
        return 1
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    started = time.time()

    # every test runs on the design's own LANES and on a copy with the other lane count
    rtl = args.rtl.resolve()
    lanes = lane_count(rtl)
    other = 4 if lanes == OTHER_LANES else OTHER_LANES
    variants = {lanes: rtl, other: lane_copy(rtl, other, args.out)}
    for count in variants:
        window_data(count, args.out / f"data_{count}")

    threads = max(1, args.jobs // len(variants))
    with ThreadPoolExecutor(max_workers=len(variants)) as pool:
        builds = dict(zip(variants, pool.map(
            lambda count: build(design, variants[count], args.out / f"lanes_{count}", threads, args.timeout),
            variants)))
    for count, (_, note) in builds.items():
        print(f"{count} lanes: {note}")

    runs = [(test, count) for count in variants for test in TESTS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(
            lambda entry: (run(builds[entry[1]][0], entry[0], entry[1], args.out / f"data_{entry[1]}",
                               args.out / f"lanes_{entry[1]}", args.timeout)
                           if builds[entry[1]][0] else (False, [f"could not run: {builds[entry[1]][1]}"], 0.0)),
            runs))

    failed = 0
    for (test, count), (passed, lines, seconds) in zip(runs, results):
        print(f"{'PASS' if passed else 'FAIL'} {test} ({count} lanes, {seconds:.1f} s)")
        for line in lines:
            print(f"    {line}")
        failed += not passed
    print(f"directed: {len(runs) - failed} of {len(runs)} tests pass in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
