#!/usr/bin/env python3
"""Four-state Icarus simulation of marfik_cpi: no control output is unknown after reset."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import ROOT, kit_paths, model_files, read_models, run_icarus, write_simulation_netlist

SYNTHESIZED = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "marfik_cpi" / "base" / "1_2_yosys.v"


def rtl_sources(kit):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / path for path in design["files"]]
    options = ["-gsupported-assertions"] + [f"-I{ROOT / path}" for path in design["inc"]]
    return sources + model_files(design["macros"], kit), options


def netlist_sources(netlist, kit, models, out):
    text = netlist.read_text()
    cells = sorted(set(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s", text, re.M)))
    unknown = [cell for cell in cells if cell not in models]
    if unknown:
        raise SystemExit(f"error: no model of {', '.join(unknown)}")
    return model_files(cells, kit) + write_simulation_netlist(text, cells, models, out)


def simulate(bench, sources, out, plusargs, timeout, options=()):
    """Run the bench; returns (verdict, lines), where verdict is PASS, FAIL or None for a broken run."""
    try:
        lines = run_icarus(bench, sources, out, plusargs, timeout, options)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"simulation failed: {error}")
        return None, []
    for line in lines:
        if line.startswith("FOUR_STATE"):
            print(line)
    verdicts = [line.split()[1] for line in lines if re.match(r"FOUR_STATE (PASS|FAIL)\b", line)]
    if len(verdicts) != 1:
        print("simulation failed: the bench gave no single verdict")
        return None, lines
    return verdicts[0], lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist (default: the RTL, else the synthesized netlist)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sim" / "four_state")
    parser.add_argument("--spoil", action="store_true", help="leave the core reset released and expect a failure")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb" / "four_state_tb.sv")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    kit = kit_paths()
    models = read_models(kit["cells"], *sorted(kit["sram"].glob("RM_IHPSG13_1P_*_bm_bist.v")))
    plusargs = ["+spoil"] if args.spoil else []
    verdict = None

    # RTL first, where Icarus can read it
    if args.netlist is None:
        out = args.out / "rtl"
        out.mkdir(parents=True, exist_ok=True)
        sources, options = rtl_sources(kit)
        check = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", *options, "-s", "marfik_cpi", "-o", "/dev/null",
                                *map(str, sources)], capture_output=True, text=True, timeout=args.timeout)
        (out / "compile.log").write_text(check.stdout + check.stderr)
        if check.returncode == 0:
            print("source: RTL")
            verdict, _ = simulate(args.bench, sources, out, plusargs, args.timeout, options)
        else:
            problems = [line for line in (check.stdout + check.stderr).splitlines()
                        if ("sorry" in line or "error" in line) and "ifnone" not in line]
            print(f"rtl: Icarus cannot compile the RTL ({len(problems)} messages):")
            for line in problems:
                print(f"  {line.replace(str(ROOT) + '/', '')}")
            args.netlist = SYNTHESIZED

    if args.netlist is not None:
        if not args.netlist.exists():
            print(f"error: {args.netlist} not found")
            return 1
        out = args.out / "netlist"
        out.mkdir(parents=True, exist_ok=True)
        print(f"source: {args.netlist}")
        sources = netlist_sources(args.netlist, kit, models, out)
        verdict, _ = simulate(args.bench, sources, out, plusargs, args.timeout)

    if verdict is None:
        return 1
    if args.spoil:
        print("spoiled run failed as expected" if verdict == "FAIL" else "spoiled run passed, so the check is blind")
        return 0 if verdict == "FAIL" else 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
