#!/usr/bin/env python3
"""Setup slack of each flow stage against the extracted sign-off slack, on the worst 1% of endpoints."""

import argparse
import csv
import json
import math
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/marfik_cpi/base"
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CORNER = "slow_1p08V_125C"
FAST_CELLS = "fast_1p32V_m40C"
FAST_SRAMS = "fast_1p32V_m55C"
WORST_SHARE = 0.01
SESSION_SECONDS = 1800

# The tree clocks the SRAM pins ahead of their registers. Before it is built,
# the flow's constraints give those pins the same lead as an ideal latency, and
# we do the same, so that the SRAM paths are judged at every stage.
SRAM_CLOCK_LEAD_NS = float(os.environ.get("MARFIK_SRAM_CLOCK_LEAD", "0.7"))

# Setup checks only. Until placement repair buffers it, the reset is one net to
# every flop, so its recovery checks read hundreds of ns. The scan data inputs
# (SCD) are left out too, because they take only shift paths and would double
# the endpoints once the scan flops are in.
SETUP_ROLES = {"setup", "output setup"}

# The wires before routing are estimated as the flow does it, from its layer RC
# set-up, which names a slow and a fast corner, so a stage's session reads both,
# as the flow's own sessions do. Every figure is taken at the slow corner.
WIRE_MODEL = [ROOT / "flow/layer_rc_corners.tcl", ROOT / "tech/layer_rc.tcl"]
STAGE_CORNERS = """\
define_corners slow fast
foreach lib {@SLOW_LIBS@} {
  read_liberty -corner slow $lib
}
foreach lib {@FAST_LIBS@} {
  read_liberty -corner fast $lib
}
read_db {@ODB@}
source flow/layer_rc_corners.tcl
"""

# The reference session times the sign-off layout as sign-off does: the slow
# corner alone, and the extraction read before the constraints. The port
# constraints take as reference pin the register nearest the mean clock
# arrival, which they find when they are sourced; without the extraction they
# chose another register, and run G6's worst port path read 0.364 ns here
# against sign-off's 0.447 ns. The extraction is read again after the
# constraints, as at every stage.
SIGNOFF_CORNERS = """\
define_corners slow
foreach lib {@SLOW_LIBS@} {
  read_liberty -corner slow $lib
}
read_db {@ODB@}
set_propagated_clock [all_clocks]
@SPEF@
"""

TEMPLATE = """\
# @STAGE@: setup slack of every endpoint, mode func, slow corner
@CORNERS@

set ::clock_tree_built @BUILT@
source constraints/marfik_cpi.func.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SRAM clock lead before the tree
if {!$::clock_tree_built} {
  set sram_clocks [get_pins -quiet *.u_macro/A_CLK]
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  if {[llength $sram_clocks] != $macros} {
    error "[llength $sram_clocks] SRAM clock pins match *.u_macro/A_CLK, against $macros macros"
  }
  set_clock_latency [expr {-@LEAD@}] $sram_clocks
}

# clocks and wires of the stage, after the constraints as at sign-off
@PARASITICS@

proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc scan_data {pin} {
  set port [$pin liberty_port]
  return [expr {$port ne "NULL" && [$port name] eq "SCD"}]
}

set table [open {@TABLE@} w]
foreach end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 10000000] {
  set pin [$end pin]
  set start [get_property $end startpoint]
  set slack [format %.6f [expr {[$end slack] * 1e9}]]
  puts $table [join [list end [$end check_role] $slack [sta::get_full_name $pin] [sta::get_full_name $start] \\
    [on_macro $pin] [on_macro $start] [scan_data $pin]] "\\t"]
}
puts $table done
close $table
"""

PROPAGATED = "set_propagated_clock [all_clocks]\n"

STAGES = {
    "synthesis": ("1_synth.odb", 0, "# none: ideal clocks, and no wire load"),
    "placement": ("3_place.odb", 0, "estimate_parasitics -placement"),
    "clock_tree": ("4_cts.odb", 1, PROPAGATED + "estimate_parasitics -placement"),
    "global_route": ("5_1_grt.odb", 1, PROPAGATED + "if {![grt::have_routes]} {\n"
                     "  error \"the database holds no global routes\"\n}\n"
                     "estimate_parasitics -global_routing"),
}


class CannotRun(Exception):
    pass


def liberty_files(cells_corner, srams_corner):
    try:
        stdcells = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
        srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    except KeyError as missing:
        raise CannotRun(f"{missing.args[0]} is not set") from None
    files = [stdcells / f"sg13g2_stdcell_{cells_corner}.lib"] + [srams / f"{name}_{srams_corner}.lib"
                                                                  for name in SRAMS]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"no Liberty file {path}")
    return " ".join(map(str, files))


def spef_divider(path):
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if words[:1] == ["*DIVIDER"] and len(words) == 2:
                return words[1]
            if number > 100 or words[:1] == ["*NAME_MAP"]:
                break
    raise CannotRun(f"{path} has no *DIVIDER in its header")


def endpoint_slacks(name, odb, built, parasitics, inputs, folder, args, corners=STAGE_CORNERS):
    """{pin: (slack in ns, check, SRAM path, scan data input)} of every endpoint, from one openroad session."""
    for path in inputs:
        if not path.is_file():
            raise CannotRun(f"{path} does not exist")
    table = folder / f"{name}.tsv"
    script = TEMPLATE.replace("@CORNERS@", corners)
    for key, value in {"@STAGE@": name, "@ODB@": str(odb), "@BUILT@": str(built), "@PARASITICS@": parasitics,
                       "@TABLE@": str(table), "@LEAD@": f"{SRAM_CLOCK_LEAD_NS:g}",
                       "@SLOW_LIBS@": liberty_files(CORNER, CORNER),
                       "@FAST_LIBS@": liberty_files(FAST_CELLS, FAST_SRAMS)}.items():
        script = script.replace(key, value)
    tcl = folder / f"{name}.tcl"
    log = folder / f"{name}.log"

    # an earlier table serves when its script and inputs are unchanged
    fresh = (args.reuse and tcl.is_file() and tcl.read_text() == script and table.is_file()
             and all(path.stat().st_mtime < table.stat().st_mtime for path in inputs))
    if not fresh:
        tcl.write_text(script)
        table.unlink(missing_ok=True)
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(tcl)]
        print(f"{name}: {' '.join(command)}", file=sys.stderr, flush=True)
        try:
            with open(log, "w") as stream:
                done = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"openroad ran past {SESSION_SECONDS} s, see {log}") from None
        if done.returncode != 0:
            raise CannotRun(f"openroad ended with status {done.returncode}, see {log}")

    if not table.is_file():
        raise CannotRun(f"openroad wrote no {table}, see {log}")
    lines = table.read_text().splitlines()
    if lines[-1:] != ["done"]:
        raise CannotRun(f"{table} is incomplete, see {log}")
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if len(fields) != 8 or fields[0] != "end" or any(flag not in ("0", "1") for flag in fields[5:]):
                raise ValueError
            slack = float(fields[2])
        except ValueError:
            raise CannotRun(f"{table}:{number}: cannot read '{line[:80]}'") from None
        # an endpoint in several path groups counts once, by its worst path
        pin = fields[3]
        if pin not in slacks or slack < slacks[pin][0]:
            slacks[pin] = (slack, fields[1], "1" in fields[5:7], fields[7] == "1")
    if not slacks:
        raise CannotRun(f"{table} holds no endpoint, see {log}")
    return list(slacks.values())


def statistic(slacks):
    """(endpoints, worst count, mean of the worst 1%, worst, SRAM paths among the worst 1%)"""
    ends = sorted((slack, sram) for slack, check, sram, scan in slacks if check in SETUP_ROLES and not scan)
    if not ends:
        raise CannotRun("no endpoint is left")
    count = max(1, math.ceil(WORST_SHARE * len(ends)))
    worst = ends[:count]
    return len(ends), count, sum(slack for slack, _ in worst) / count, ends[0][0], sum(sram for _, sram in worst)


def read_margins(path):
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    try:
        margins = {row["stage"]: float(row["margin_ns"]) for row in rows}
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{path}: not a stage margin table") from None
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise CannotRun(f"{path}: no margin for {' '.join(missing)}")
    return margins


def signoff_worst(path):
    """The worst setup slack that a sign-off run reports for mode func at the slow corner."""
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    key = f"setup_slack_func_{CORNER}_ns"
    if not isinstance(figures.get(key), (int, float)):
        raise CannotRun(f"{path} has no figure {key}")
    return figures[key]


def figure(row, key, width):
    if key in row and not math.isnan(row[key]):
        return f"{row[key]:{width}.3f}"
    return f"{'-':>{width}s}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, default=RESULTS, help="the flow's results folder")
    parser.add_argument("--final-odb", type=Path, help="default: 6_final.odb in the results folder")
    parser.add_argument("--final-spef", type=Path, help="default: 6_final.spef in the results folder")
    parser.add_argument("--signoff-report", type=Path,
                        help="report.json of a sign-off run on the same layout, whose worst slack must agree")
    parser.add_argument("--margins", type=Path, default=ROOT / "tech/stage_margins.csv")
    parser.add_argument("--out", type=Path, default=ROOT / "build/corr/stage_slack")
    parser.add_argument("--output", type=Path, help="CSV of the table; default: stage_slack.csv in --out")
    parser.add_argument("--run", help="name of the run, for the first line of the CSV")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="keep a table whose script and inputs are unchanged")
    args = parser.parse_args()
    # the sessions run in the repository root, where the constraints expect them
    for key in ("results", "final_odb", "final_spef", "signoff_report", "margins", "out", "output"):
        if getattr(args, key) is not None:
            setattr(args, key, getattr(args, key).resolve())
    args.out.mkdir(parents=True, exist_ok=True)
    final_odb = args.final_odb or args.results / "6_final.odb"
    final_spef = args.final_spef or args.results / "6_final.spef"

    problems = []
    try:
        margins = read_margins(args.margins)
    except (CannotRun, OSError) as error:
        margins = {}
        problems.append(f"margins: {error}")

    # sign-off first: without it no stage can be judged
    reference = None
    try:
        spef = f"sta::set_path_divider {spef_divider(final_spef)}\nread_spef {{{final_spef}}}\nsta::set_path_divider /"
        parasitics = PROPAGATED + spef
        signoff = endpoint_slacks("signoff", final_odb, 1, parasitics, [final_odb, final_spef], args.out, args,
                                  corners=SIGNOFF_CORNERS.replace("@SPEF@", spef))
        if args.signoff_report:
            reported = signoff_worst(args.signoff_report)
            worst = min(slack for slack, *_ in signoff)
            if abs(worst - reported) > 0.005:
                raise CannotRun(f"worst slack {worst:.3f} ns here, {reported:.3f} ns in {args.signoff_report}, "
                                "so the two are not the same timing")
        reference = statistic(signoff)
    except (CannotRun, OSError) as error:
        problems.append(f"signoff: {error}")

    rows = []
    for stage in STAGES:
        database, built, parasitics = STAGES[stage]
        odb = args.results / database
        row = {"stage": stage, "database": database, "margin_ns": margins.get(stage, math.nan)}
        try:
            slacks = endpoint_slacks(stage, odb, built, parasitics, [odb] + WIRE_MODEL, args.out, args)
            row["endpoints"], row["worst_count"], row["stage_ns"], row["stage_worst_ns"], row["stage_sram"] = \
                statistic(slacks)
        except (CannotRun, OSError) as error:
            problems.append(f"{stage}: {error}")
        if reference:
            row["signoff_ns"], row["signoff_worst_ns"], row["signoff_sram"] = reference[2:]
        if "stage_ns" in row and "signoff_ns" in row and stage in margins:
            row["difference_ns"] = row["stage_ns"] - row["signoff_ns"]
            row["verdict"] = "pass" if abs(row["difference_ns"]) <= margins[stage] else "FAIL"
        else:
            row["verdict"] = "cannot run"
        rows.append(row)

    print(f"Setup slack, mode func, {CORNER}: mean of the worst 1% of endpoints at each stage against sign-off "
          f"({final_odb.name} with {final_spef.name}); wires before routing as the flow estimates them, "
          f"SRAM clock pins {SRAM_CLOCK_LEAD_NS:g} ns ahead before the tree")
    header = ["stage", "endpoints", "stage (ns)", "sign-off (ns)", "difference", "margin", "verdict",
              "worst at stage", "worst at sign-off", "SRAM paths"]
    print(f"{header[0]:13s}{header[1]:>10s}{header[2]:>12s}{header[3]:>15s}{header[4]:>12s}{header[5]:>8s}  "
          f"{header[6]:12s}{header[7]:>16s}{header[8]:>19s}{header[9]:>12s}")
    for row in rows:
        endpoints = f"{row['endpoints']}" if "endpoints" in row else "-"
        sram = f"{row.get('stage_sram', '-')}/{row.get('signoff_sram', '-')}"
        print(f"{row['stage']:13s}{endpoints:>10s}{figure(row, 'stage_ns', 12)}{figure(row, 'signoff_ns', 15)}"
              f"{figure(row, 'difference_ns', 12)}{figure(row, 'margin_ns', 8)}  {row['verdict']:12s}"
              f"{figure(row, 'stage_worst_ns', 16)}{figure(row, 'signoff_worst_ns', 19)}{sram:>12s}")
    print("SRAM paths: endpoints among the worst 1% that start or end at an SRAM, at the stage and at sign-off")

    fields = ["stage", "database", "endpoints", "worst_count", "stage_ns", "signoff_ns", "difference_ns",
              "margin_ns", "verdict", "stage_worst_ns", "signoff_worst_ns", "stage_sram", "signoff_sram"]
    with open(args.output or args.out / "stage_slack.csv", "w", newline="") as stream:
        if args.run:
            stream.write(f"# Generated by scripts/stage_slack.py on run {args.run}\n")
        stream.write(f"# mode func, {CORNER}, wires before routing from flow/layer_rc_corners.tcl, "
                     f"SRAM clock pins {SRAM_CLOCK_LEAD_NS:g} ns ahead before the tree; "
                     f"sign-off is {final_odb} with {final_spef}\n")
        writer = csv.DictWriter(stream, fieldnames=fields, restval="")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: ("" if math.isnan(value) else f"{value:.4f}") if isinstance(value, float)
                             else value for key, value in row.items()})

    for problem in problems:
        print(f"cannot run: {problem}")
    if problems:
        print("stage slack: FAIL, not every stage could be judged")
        return 2
    misses = [row["stage"] for row in rows if row["verdict"] != "pass"]
    if misses:
        print(f"stage slack: FAIL on {', '.join(misses)}")
        return 1
    print("stage slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
