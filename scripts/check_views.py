#!/usr/bin/env python3
"""Hand-off views of marfik_cpi against each other and against the routed block."""

import argparse
import csv
import filecmp
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "marfik_cpi"
MODES = ["func", "shift"]
SPEF_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]
MODEL_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SESSION_SECONDS = 1200

# How far a model arc may lie from static timing of the routed block. Setup
# and hold come out of the same delay calculation and agree to the model's
# five digits. Clock-to-output does not, because the model lumps the port net
# into its pin capacitance and drops the net's resistance, which made it up
# to 11 ps early on the longest result nets of run G3.
TOLERANCE_NS = {"setup": 0.002, "hold": 0.002, "c2o": 0.015}

# GDS and LEF share the 1 nm grid.
OUTLINE_TOLERANCE_UM = 0.001

# The interfaces whose arcs are compared: every port of theirs that the
# functional SDC gives a delay.
TIMED_PORTS = re.compile(r"^(pilot_|apb_|result_)")

# The spoiled copy moves one setup arc by this much, well past the tolerance.
SPOIL_PORT = "pilot_i[0]"
SPOIL_SHIFT_NS = 0.05

TEMPLATE = """\
# @CORNER@: port timing of the routed block, as a timing model takes it
foreach lib {@LIBS@} {
  read_liberty $lib
}
read_db {@ODB@}
read_spef {@SPEF@}
read_sdc {@SDC@}

# routed block
set block [ord::get_db_block]
set summary [open {@SUMMARY@} w]
set die [$block getDieArea]
puts $summary "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach term [$block getBTerms] {
  puts $summary "port [$term getName] [$term getIoType] [$term getSigType]"
}
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
dict for {master count} $used {
  puts $summary "master [$master getName] [$master getType] $count"
}
puts $summary done
close $summary

# zero port delays, no derate and no uncertainty, as in the model
@DELAYS@

# whether a port has a path at all, since slack reads 0 without one
set paths {}
foreach name {@PORTS@} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    dict set paths $name [llength [find_timing_paths -from $port]]
  } else {
    dict set paths $name [llength [find_timing_paths -to $port]]
  }
}

proc port_figures {table kind paths} {
  dict for {name found} $paths {
    set port [get_ports $name]
    set figures [list $found]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend figures [get_property $port $property]
    }
    puts $table [join [list $kind [get_full_name $port] {*}$figures] "\\t"]
  }
}

set table [open {@TABLE@} w]
foreach clock [all_clocks] {
  puts $table [join [list period [get_name $clock] [get_property $clock period]] "\\t"]
}
port_figures $table nominal $paths

# the same with the SDC's derates, for the integration notes
@DERATES@
port_figures $table derated $paths
puts $table done
close $table
"""


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = []
        self.problems = []
        self.lines = []

    def check(self, condition, subject, text):
        if not condition:
            self.misses.append(f"{subject}: {text}")
        return condition

    def say(self, text):
        self.lines.append(text)
        print(text, flush=True)


def read_text(path):
    if not path.is_file():
        raise CannotRun(f"no {path}")
    return path.read_text()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Verilog netlist: ports and instances with their pins
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;\s*$")


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    ports = {}
    instances = {}
    module = None
    header = False
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            header = not line.rstrip().endswith(");")
            continue
        if header:
            header = not line.rstrip().endswith(");")
            continue
        if current:
            current[2] += re.findall(r"\.(\w+)\(", line)
        elif DECLARATION.match(line):
            direction, msb, lsb, name = DECLARATION.match(line).groups()
            for port in expand(verilog_name(name), None if msb is None else int(msb),
                               None if lsb is None else int(lsb)):
                ports[port] = direction
            continue
        elif words[0] in ("wire", "assign", "endmodule"):
            continue
        elif INSTANCE.match(line):
            master, name, rest = INSTANCE.match(line).groups()
            current = [verilog_name(name), master, re.findall(r"\.(\w+)\(", rest)]
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        if line.rstrip().endswith(";"):
            instances[current[0]] = (current[1], set(current[2]))
            current = None
    if module != TOP or not ports or not instances:
        raise CannotRun(f"{path}: no module {TOP} with ports and instances")
    return ports, instances


# abstract LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            name = words[1]
            pin = {"direction": None, "use": None, "rects": []}
            pins[name] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif pin is not None and words == ["END", name]:
            pin = None
    if not macro or not size or not pins:
        raise CannotRun(f"{path}: no MACRO with SIZE and PINs")
    return macro, size, pins


# Liberty of write_timing_model, one statement a line
GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def read_liberty(path):
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        group = GROUP.match(text)
        simple = SIMPLE.match(text)
        complex_ = COMPLEX.match(text)
        if group:
            node = {"kind": group.group(1), "name": group.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif text == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1]["attributes"][complex_.group(1)] = [
                float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", complex_.group(2))]
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{text[:80]}'")
    if len(stack) != 1:
        raise CannotRun(f"{path}: ends inside a group")
    cells = [cell for library in root["groups"] for cell in library["groups"] if cell["kind"] == "cell"]
    if len(root["groups"]) != 1 or len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, not one library with one cell")
    return root["groups"][0]["attributes"], cells[0]


def model_arcs(cell):
    """{port: {"direction", "clock", "arcs": {(kind, edge): value or table}}}"""
    pins = {}
    members = [pin for bus in cell["groups"] if bus["kind"] == "bus" for pin in bus["groups"]]
    for pin in cell["groups"] + members:
        if pin["kind"] != "pin":
            continue
        entry = {"direction": pin["attributes"].get("direction"), "clock": pin["attributes"].get("clock") == "true",
                 "capacitance": float(pin["attributes"].get("capacitance", "0")), "arcs": {}}
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "c2o"}.get(kind, kind)
            for table in timing["groups"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall"}.get(table["kind"])
                if not edge:
                    continue
                values = table["attributes"].get("values", [])
                index = table["attributes"].get("index_1")
                entry["arcs"][(kind, edge)] = (index, values) if index else values[0]
                entry["related"] = timing["attributes"].get("related_pin")
        pins[pin["name"]] = entry
    return pins


def lookup(table, load):
    index, values = table
    for position, point in enumerate(index):
        if math.isclose(point, load, abs_tol=1e-9):
            return values[position]
    raise CannotRun(f"load {load} pF is not a point of the model's table")


# SDC as written by make handoff
NAMES = re.compile(r"\[get_(ports|pins|cells|clocks)\s+\{([^}]*)\}\]")


def read_sdc(path):
    text = read_text(path)
    sdc = {"text": text, "names": {"ports": set(), "pins": set(), "cells": set(), "clocks": set()},
           "clocks": {}, "delays": {}, "references": set(), "loads": {}}
    joined = text.replace("\\\n", " ")
    for kind, names in NAMES.findall(joined):
        sdc["names"][kind].update(names.split())
    for line in joined.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            sdc["clocks"][name] = NAMES.findall(line)[-1][1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            found = NAMES.findall(line)
            clock = [name for kind, name in found if kind == "clocks"]
            port = [name for kind, name in found if kind == "ports"]
            reference = [name for kind, name in found if kind == "pins"]
            if len(clock) != 1 or len(port) != 1:
                raise CannotRun(f"{path}: cannot read '{line[:100]}'")
            sdc["delays"][port[0]] = (words[0], clock[0])
            sdc["references"].update(reference)
        elif words[0] == "set_load":
            sdc["loads"][NAMES.findall(line)[-1][1]] = float(words[2])
    return sdc


# GDS labels and outline, with the kit's stream layer map
def read_layer_map():
    path = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/sg13g2.map"
    labels = {}
    shapes = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[1] == "PIN,LEFPIN":
            shapes[words[0]] = (int(words[2]), int(words[3]))
    if not labels or not shapes:
        raise CannotRun(f"{path}: no pin layers")
    return labels, shapes


def read_gds(path, pins):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout Python module is missing") from None
    if not path.is_file():
        raise CannotRun(f"no {path}")
    label_layers, shape_layers = read_layer_map()
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path}: {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    labels = []
    for name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.text_dpos if hasattr(shape, "text_dpos") else shape.dtext.trans.disp
            labels.append((shape.text_string, name, point.x, point.y))
    regions = {}
    for layer, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        regions[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
    covered = {}
    for pin, entry in pins.items():
        for layer, x1, y1, x2, y2 in entry["rects"]:
            probe = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
            if layer in regions and not regions[layer].interacting(probe).is_empty():
                covered[pin] = True
    return top.name, (box.left, box.bottom, box.right, box.top), labels, covered


def spef_ports(path):
    design = None
    ports = {}
    inside = False
    if not path.is_file():
        raise CannotRun(f"no {path}")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*PORTS":
                inside = True
            elif words[0].startswith("*D_NET") or words[0] == "*POWER_NETS" or words[0] == "*GROUND_NETS":
                break
            elif inside:
                ports[words[0]] = {"I": "input", "O": "output", "B": "inout"}.get(words[1])
    if design is None or not ports:
        raise CannotRun(f"{path}: no *DESIGN or *PORTS")
    return design, ports


# openroad sessions, one a model corner
def session(corner, libs, views, sdc, args, loads):
    folder = args.out
    summary = folder / f"block_{corner}.txt"
    table = folder / f"timing_{corner}.tsv"
    spef = (views / f"{TOP}.{corner}.spef").resolve()
    delays = []
    timed = []
    for port, (command, clock) in sorted(sdc["delays"].items()):
        if TIMED_PORTS.match(port):
            delays.append(f"{command} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
            timed.append(f"{{{port}}}")
    for port, (load, _) in sorted(loads.items()):
        delays.append(f"set_load {load} [get_ports {{{port}}}]")
    derates = [line for line in sdc["text"].splitlines() if line.startswith("set_timing_derate ")]
    if not derates:
        raise CannotRun("the functional SDC sets no derate")
    script = TEMPLATE
    for key, value in {"@CORNER@": corner, "@LIBS@": " ".join(libs), "@ODB@": str(args.odb.resolve()),
                       "@SPEF@": str(spef), "@SDC@": str(folder / "timing_func.sdc"),
                       "@SUMMARY@": str(summary), "@TABLE@": str(table), "@DELAYS@": "\n".join(delays),
                       "@DERATES@": "\n".join(derates), "@PORTS@": " ".join(timed)}.items():
        script = script.replace(key, value)
    tcl = folder / f"timing_{corner}.tcl"
    inputs = [args.odb, spef, folder / "timing_func.sdc"] + [Path(lib) for lib in libs]
    for path in inputs:
        if not path.is_file():
            raise CannotRun(f"no {path}")
    fresh = (args.reuse and tcl.is_file() and tcl.read_text() == script and table.is_file() and summary.is_file()
             and all(path.stat().st_mtime < table.stat().st_mtime for path in inputs))
    if fresh:
        return None
    tcl.write_text(script)
    table.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(tcl)]
    print(f"{corner}: {' '.join(command)}", file=sys.stderr, flush=True)
    log = open(folder / f"timing_{corner}.log", "w")
    return subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)


def finish(corner, process, folder):
    log = folder / f"timing_{corner}.log"
    if process:
        try:
            status = process.wait(timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotRun(f"openroad ran past {SESSION_SECONDS} s, see {log}") from None
        if status != 0:
            raise CannotRun(f"openroad ended with status {status}, see {log}")
    warnings = [line for line in read_text(log).splitlines() if "WARNING" in line or "ERROR" in line]
    lines = read_text(folder / f"timing_{corner}.tsv").splitlines()
    if lines[-1:] != ["done"]:
        raise CannotRun(f"timing_{corner}.tsv is incomplete, see {log}")
    periods = {}
    figures = {"nominal": {}, "derated": {}}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] in figures and len(fields) == 7 and fields[2] in ("0", "1"):
            figures[fields[0]][fields[1]] = [number_or_none(value) if fields[2] == "1" else None
                                             for value in fields[3:]]
        else:
            raise CannotRun(f"timing_{corner}.tsv:{number}: cannot read '{line[:80]}'")
    block = {"ports": {}, "masters": {}}
    for line in read_text(folder / f"block_{corner}.txt").splitlines():
        words = line.split()
        if words[0] == "die":
            block["die"] = [int(word) / int(words[5]) for word in words[1:5]]
        elif words[0] == "port":
            block["ports"][words[1]] = (words[2].lower(), words[3])
        elif words[0] == "master":
            block["masters"][words[1]] = (words[2], int(words[3]))
        elif words[0] != "done":
            raise CannotRun(f"block_{corner}.txt: cannot read '{line[:80]}'")
    return periods, figures, block, warnings


def number_or_none(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return None if abs(number) > 1e20 else number


def timing_values(figure, period, direction):
    """{(kind, edge): ns} as the model states them, from slack with zero port delays"""
    max_rise, max_fall, min_rise, min_fall = figure
    values = {}
    if direction == "input":
        for edge, late, early in (("rise", max_rise, min_rise), ("fall", max_fall, min_fall)):
            if late is not None:
                values[("setup", edge)] = period - late
            if early is not None:
                values[("hold", edge)] = -early
    else:
        for edge, late, early in (("rise", max_rise, min_rise), ("fall", max_fall, min_fall)):
            if late is not None:
                values[("c2o", edge)] = period - late
            if early is not None:
                values[("c2o_min", edge)] = early
    return values


def spoil(views, folder):
    """A copy of the views in which one setup arc of the slow model is moved."""
    spoiled = folder / "spoiled"
    shutil.rmtree(spoiled, ignore_errors=True)
    spoiled.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (spoiled / path.name).symlink_to(path.resolve())
    model = spoiled / f"{TOP}.{MODEL_CORNERS[0]}.lib"
    model.unlink()
    lines = (views / model.name).read_text().splitlines(keepends=True)
    inside = setup = False
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("pin("):
            inside = text == f'pin("{SPOIL_PORT}") {{'
        elif inside and text == "timing_type : setup_rising;":
            setup = True
        elif inside and setup and text.startswith("values("):
            value = float(re.search(r"-?[\d.]+", text).group(0)) + SPOIL_SHIFT_NS
            lines[number] = re.sub(r'"[^"]*"', f'"{value:.5f}"', line)
            break
    else:
        raise CannotRun(f"no setup arc of {SPOIL_PORT} in {views / model.name}")
    model.write_text("".join(lines))
    return spoiled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True, help="the flow's results of the routed block")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run of that block")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="take the port timing of an earlier run if still fresh")
    parser.add_argument("--spoil", action="store_true", help="check a copy with one model arc moved; must fail")
    args = parser.parse_args()
    args.odb = args.results / "6_final.odb"
    args.out.mkdir(parents=True, exist_ok=True)
    report = Report()
    try:
        views = spoil(args.handoff, args.out) if args.spoil else args.handoff
        judge(views, args, report)
    except (CannotRun, OSError) as error:
        report.problems.append(str(error))
    except Exception as error:
        report.problems.append(f"{type(error).__name__}: {error}")

    for miss in report.misses:
        report.say(f"miss: {miss}")
    for problem in report.problems:
        report.say(f"cannot run: {problem}")
    name = "check_views_spoiled.txt" if args.spoil else "check_views.txt"
    (args.out / name).write_text("\n".join(report.lines) + "\n")
    if report.problems:
        print("check views: FAIL, the check could not run to the end")
        return 2
    if report.misses:
        print(f"check views: FAIL, {len(report.misses)} misses")
        return 1
    print("check views: PASS")
    return 0


def judge(views, args, report):
    say = report.say
    check = report.check
    say(f"Views in {args.handoff}{' (spoiled copy)' if args.spoil else ''}, routed block {args.odb}")

    # copies of the routed layout and of the signed-off extraction
    sources = {f"{TOP}.gds": args.results / "6_final.gds"}
    sources.update({f"{TOP}.{corner}.spef": args.signoff / "parasitics" / f"{corner}.spef" for corner in SPEF_CORNERS})
    for name, source in sources.items():
        if not source.is_file() or not (views / name).is_file():
            raise CannotRun(f"no {source if not source.is_file() else views / name}")
        check(filecmp.cmp(views / name, source, shallow=False), name, f"is not the same as {source}")

    # netlists
    ports, logical = read_netlist(views / f"{TOP}.v")
    physical_ports, physical = read_netlist(views / f"{TOP}.phys.v")
    check(ports == physical_ports, "netlists", "the two netlists have different ports")
    extra = set(logical) - set(physical)
    check(not extra, "netlists", f"{len(extra)} instances of {TOP}.v are not in {TOP}.phys.v")
    changed = [name for name in logical if name in physical and logical[name][0] != physical[name][0]]
    check(not changed, "netlists", f"{len(changed)} instances have another master in {TOP}.phys.v")

    # functional SDC, for the port clocks and loads of the timing sessions
    sdcs = {mode: read_sdc(views / f"{TOP}.{mode}.sdc") for mode in MODES}
    kept = [line for line in sdcs["func"]["text"].splitlines()
            if not line.startswith(("set_input_delay ", "set_output_delay ", "set_driving_cell ",
                                    "set_timing_derate ", "set_clock_uncertainty "))]
    timing_sdc = args.out / "timing_func.sdc"
    if not timing_sdc.is_file() or timing_sdc.read_text() != "\n".join(kept) + "\n":
        timing_sdc.write_text("\n".join(kept) + "\n")

    # Models, and the load at which each output is compared. The model's
    # tables count the output pin's own capacitance (the block's port net)
    # into the load, so the session loads the port with the table point
    # nearest the SDC's load, less that capacitance.
    models = {}
    for corner in MODEL_CORNERS:
        library, cell = read_liberty(views / f"{TOP}.{corner}.lib")
        models[corner] = model_arcs(cell)
        whole, fraction, celsius = re.match(r"^[a-z]+_(\d+)p(\d+)V_(m?\d+)C$", corner).groups()
        try:
            made = (float(library["nom_voltage"]), float(library["nom_temperature"]))
        except (KeyError, ValueError):
            raise CannotRun(f"{TOP}.{corner}.lib states no nominal voltage and temperature") from None
        check(made == (float(f"{whole}.{fraction}"), float(celsius.replace("m", "-"))), f"model {corner}",
              f"made at {made[0]} V and {made[1]} C")
    loads = {}
    for corner in MODEL_CORNERS:
        loads[corner] = {}
        for port, (command, clock) in sdcs["func"]["delays"].items():
            pin = models[corner].get(port, {"arcs": {}})
            arc = pin["arcs"].get(("c2o", "rise"))
            if command == "set_output_delay" and TIMED_PORTS.match(port) and isinstance(arc, tuple):
                wanted = sdcs["func"]["loads"].get(port, 0.0) + pin["capacitance"]
                points = [point for point in arc[0] if point > pin["capacitance"]]
                if not points:
                    raise CannotRun(f"{port}: the model's loads all lie below its pin capacitance")
                point = min(points, key=lambda point: abs(point - wanted))
                loads[corner][port] = (round(point - pin["capacitance"], 6), point)

    # timing sessions, in parallel
    libs = {"slow_1p08V_125C": args.slow_libs.split(), "fast_1p32V_m40C": args.fast_libs.split()}
    threads = args.threads
    args.threads = max(1, threads // len(MODEL_CORNERS))
    processes = {}
    try:
        for corner in MODEL_CORNERS:
            processes[corner] = session(corner, libs[corner], views, sdcs["func"], args, loads[corner])
        results = {corner: finish(corner, processes[corner], args.out) for corner in MODEL_CORNERS}
    finally:
        for process in processes.values():
            if process and process.poll() is None:
                process.kill()
    args.threads = threads
    for corner, (_, _, _, warnings) in results.items():
        check(not warnings, f"timing {corner}", f"{len(warnings)} warnings, the first: {warnings[:1]}")
    block = results[MODEL_CORNERS[0]][2]

    # routed block against the netlists
    block_ports = {name: direction for name, (direction, kind) in block["ports"].items()
                   if kind not in ("POWER", "GROUND")}
    check(block_ports == ports, "netlist", f"ports differ from the routed block's: "
          f"{sorted(set(block_ports.items()) ^ set(ports.items()))[:4]}")
    physical_only = {name for name, (kind, count) in block["masters"].items()
                     if re.match(r"^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)", kind)}
    total = sum(count for kind, count in block["masters"].values())
    removed = sum(count for name, (kind, count) in block["masters"].items() if name in physical_only)
    check(len(physical) == total, "netlist", f"{TOP}.phys.v has {len(physical)} instances, the block {total}")
    check(len(logical) == total - removed, "netlist",
          f"{TOP}.v has {len(logical)} instances, the block {total - removed} without physical-only cells")
    left = sorted({master for master, _ in logical.values()} & physical_only)
    check(not left, "netlist", f"{TOP}.v keeps physical-only cells {left[:4]}")
    say(f"netlists: {len(ports)} ports, {len(physical)} instances, {len(logical)} without the {removed} "
        f"physical-only cells ({', '.join(sorted(physical_only))})")

    # LEF against GDS, netlist and block
    macro, size, pins = read_lef(views / f"{TOP}.lef")
    check(macro == TOP, "LEF", f"macro {macro}")
    width = block["die"][2] - block["die"][0]
    height = block["die"][3] - block["die"][1]
    check(abs(size[0] - width) <= OUTLINE_TOLERANCE_UM and abs(size[1] - height) <= OUTLINE_TOLERANCE_UM,
          "LEF", f"SIZE {size[0]} BY {size[1]}, the block's die {width} by {height}")
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_pins) | set(ports)):
        if check(name in signal_pins, "LEF", f"no pin {name}") and \
                check(name in ports, "LEF", f"pin {name} is no port"):
            check(signal_pins[name]["direction"] == ports[name], "LEF",
                  f"{name} is {signal_pins[name]['direction']}, in the netlist {ports[name]}")
            check(signal_pins[name]["rects"], "LEF", f"{name} has no shape")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    check(supplies, "LEF", "no supply pins")

    name, outline, labels, covered = read_gds(views / f"{TOP}.gds", pins)
    check(name == TOP, "GDS", f"top cell {name}")
    check(all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(outline, (0.0, 0.0, size[0], size[1]))),
          "GDS", f"outline {outline}, the LEF's SIZE {size[0]} BY {size[1]}")
    labelled = {}
    for text, layer, x, y in labels:
        inside = any(layer == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]
                     for rect in pins.get(text, {"rects": []})["rects"])
        check(text in pins, "GDS", f"label {text} names no LEF pin")
        if inside:
            labelled[text] = True
    for pin in sorted(pins):
        check(pin in labelled, "GDS", f"no label of {pin} on its LEF shape")
        check(pin in covered, "GDS", f"no pin shape under {pin}'s LEF shape")
    say(f"LEF and GDS: {size[0]} x {size[1]} um, {len(signal_pins)} signal pins, supplies {' '.join(supplies)}, "
        f"{len(labels)} labels")

    # parasitics
    for corner in SPEF_CORNERS:
        design, spef = spef_ports(views / f"{TOP}.{corner}.spef")
        check(design == TOP, f"SPEF {corner}", f"design {design}")
        check(spef == ports, f"SPEF {corner}", f"ports differ from the netlist: "
              f"{sorted(set(spef.items()) ^ set(ports.items()))[:4]}")
    say(f"SPEF: {', '.join(SPEF_CORNERS)} name the netlist's ports")

    # constraints
    for mode, sdc in sdcs.items():
        head = sdc["text"].splitlines()[:3]
        check(any("Generated by flow/handoff.tcl" in line for line in head), f"SDC {mode}", "no generator line")
        check(any(line.startswith("# Resolved at ") for line in head), f"SDC {mode}", "no resolved arrivals")
        sourced = [line for line in sdc["text"].splitlines()
                   if re.match(r"^\s*(source|read_sdc|at_mean_arrival|mean_clock_arrival)\b", line)
                   or "at_mean_arrival" in line]
        check(not sourced, f"SDC {mode}", f"sources or measures: {sourced[:2]}")
        for port in sdc["names"]["ports"]:
            check(port in ports, f"SDC {mode}", f"port {port} is not in the netlist")
        for cell in sdc["names"]["cells"]:
            check(cell in logical, f"SDC {mode}", f"cell {cell} is not in {TOP}.v")
        for pin in sdc["names"]["pins"]:
            instance, _, terminal = pin.rpartition("/")
            check(instance in logical and terminal in logical[instance][1], f"SDC {mode}",
                  f"pin {pin} is not in {TOP}.v")
        for clock in sdc["names"]["clocks"]:
            check(clock in sdc["clocks"], f"SDC {mode}", f"clock {clock} is not created")
        for clock, source in sdc["clocks"].items():
            check(source in ports and ports[source] == "input", f"SDC {mode}", f"clock {clock} on {source}")
        with open(views / f"{TOP}.{mode}.arrival.csv") as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        listed = {row["reference_pin"] for row in rows}
        check(listed == sdc["references"], f"SDC {mode}",
              f"reference pins {sorted(sdc['references'])}, in the arrival table {sorted(listed)}")
        check({row["clock"] for row in rows} == set(sdc["clocks"]), f"SDC {mode}", "arrival table misses a clock")
        for row in rows:
            say(f"SDC {mode}: {row['clock']} mean arrival {row['mean_arrival_ns']} ns at {row['corner']}, "
                f"reference pin {row['reference_pin']} at {row['reference_arrival_ns']} ns")

    # models: ports, then arcs against the routed block
    rows = []
    for corner in MODEL_CORNERS:
        model = models[corner]
        periods, figures, _, _ = results[corner]
        for name in sorted(set(model) | set(ports)):
            # write_timing_model lists the supply pins as plain inputs without arcs
            if name in supplies and name not in ports:
                check(not model[name]["arcs"], f"model {corner}", f"supply pin {name} has arcs")
                continue
            if check(name in model, f"model {corner}", f"no pin {name}") and \
                    check(name in ports, f"model {corner}", f"pin {name} is no port"):
                check(model[name]["direction"] == ports[name], f"model {corner}",
                      f"{name} is {model[name]['direction']}, in the netlist {ports[name]}")
        for clock, source in sdcs["func"]["clocks"].items():
            check(model.get(source, {}).get("clock"), f"model {corner}", f"{source} is no clock pin")

        untimed = []
        for port, (command, clock) in sorted(sdcs["func"]["delays"].items()):
            if not TIMED_PORTS.match(port) or port not in model:
                continue
            direction = "input" if command == "set_input_delay" else "output"
            if port not in figures["nominal"]:
                raise CannotRun(f"timing_{corner}.tsv has no row for {port}")
            if all(value is None for value in figures["nominal"][port]) and not model[port]["arcs"]:
                untimed.append(port)
            period = periods[clock]
            nominal = timing_values(figures["nominal"][port], period, direction)
            derated = timing_values(figures["derated"].get(port, [None] * 4), period, direction)
            arcs = model[port]["arcs"]
            source = sdcs["func"]["clocks"][clock]
            for key in sorted(set(nominal) | set(arcs)):
                kind, edge = key
                if kind == "c2o_min":
                    continue
                if not check(key in arcs, f"model {corner}", f"{port} has no {kind} {edge} arc, "
                             f"static timing gives {nominal.get(key, 0):.4f} ns"):
                    continue
                if not check(key in nominal, f"model {corner}", f"{port} {kind} {edge} arc, "
                             "static timing finds no path"):
                    continue
                check(model[port].get("related") == source, f"model {corner}", f"{port} arc related to "
                      f"{model[port].get('related')}, in the SDC {source}")
                load, point = loads[corner].get(port, (None, None))
                value = lookup(arcs[key], point) if kind == "c2o" else arcs[key]
                difference = value - nominal[key]
                check(abs(difference) <= TOLERANCE_NS[kind], f"model {corner}",
                      f"{port} {kind} {edge} {value:.4f} ns, static timing {nominal[key]:.4f} ns")
                row = {"corner": corner, "port": port, "kind": kind, "edge": edge, "model_ns": value,
                       "timing_ns": nominal[key], "difference_ns": difference,
                       "derated_ns": derated.get(key, math.nan), "load_pf": load if kind == "c2o" else ""}
                if kind == "c2o":
                    row["early_ns"] = nominal.get(("c2o_min", edge), math.nan)
                    row["derated_early_ns"] = derated.get(("c2o_min", edge), math.nan)
                rows.append(row)
        say(f"{corner}: no path and no arc at {', '.join(untimed) or 'no port'}")

    fields = ["corner", "port", "kind", "edge", "load_pf", "model_ns", "timing_ns", "difference_ns", "derated_ns",
              "early_ns", "derated_early_ns"]
    name = "arcs_spoiled.csv" if args.spoil else "arcs.csv"
    with open(args.out / name, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/check_views.py: model arcs against static timing of {args.odb}\n")
        writer = csv.DictWriter(stream, fieldnames=fields, restval="")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    say("Model arcs against static timing without derates or uncertainty (model less timing); the last column "
        "gives the SDC's derates on the same paths (derated timing less model)")
    say(f"{'corner':17s}{'arc':7s}{'ports':>6s}{'worst difference':>18s}  {'at':22s}{'tolerance':>10s}"
        f"{'derated':>12s}  at")
    for corner in MODEL_CORNERS:
        for kind in ("setup", "hold", "c2o"):
            group = [row for row in rows if row["corner"] == corner and row["kind"] == kind]
            if not check(group, f"model {corner}", f"no {kind} arc compared"):
                continue
            worst = max(group, key=lambda row: abs(row["difference_ns"]))
            moved = max(group, key=lambda row: abs(row["derated_ns"] - row["model_ns"]))
            say(f"{corner:17s}{kind:7s}{len({row['port'] for row in group}):6d}"
                f"{worst['difference_ns'] * 1000:+15.1f} ps  {worst['port'] + ' ' + worst['edge']:22s}"
                f"{TOLERANCE_NS[kind] * 1000:7.0f} ps{(moved['derated_ns'] - moved['model_ns']) * 1000:+9.1f} ps  "
                f"{moved['port']} {moved['edge']}")
        outputs = [row for row in rows if row["corner"] == corner and row["kind"] == "c2o"]
        if outputs:
            early = max(outputs, key=lambda row: row["model_ns"] - row["derated_early_ns"])
            say(f"{corner}: the earliest output change (derated) comes up to "
                f"{(early['model_ns'] - early['derated_early_ns']) * 1000:.0f} ps before the model's "
                f"clock-to-output ({early['port']} {early['edge']})")


if __name__ == "__main__":
    sys.exit(main())
