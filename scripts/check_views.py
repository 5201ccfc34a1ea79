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
MODELS = ["early", "late"]
SESSION_SECONDS = 1200
SIGNOFF_SDC = Path("/opt/signoff/sdc.tcl")

# How far a model arc may be optimistic against derated static timing of the
# routed block: a setup, hold or late clock-to-output arc below it, or an
# early clock-to-output arc above it. The models are written from the same
# timing, rounded outwards, and the sign-off's edges are points of their
# tables, so only the five digits of those points are left.
TOLERANCE_NS = 0.001

# GDS and LEF share the 1 nm grid.
OUTLINE_TOLERANCE_UM = 0.001

# The spoiled copy moves the fast corner's early clock-to-output of one output
# late, and the slow corner's setup of one input early, well past the
# tolerance. Each must be caught.
SPOILS = [("fast_1p32V_m40C", "early", "pilot_ready", "c2o", 0.05),
          ("slow_1p08V_125C", "late", "pilot_i[0]", "setup", -0.05)]

# The stand-alone SDC of one mode and corner as delivered: the edges that its
# driving cells give at the inputs, and the mean and reference arrivals.
CONDITIONS = """\
# @MODE@ at @CORNER@: the stand-alone constraints as delivered
foreach lib {@LIBS@} {
  read_liberty $lib
}
read_db {@ODB@}
read_spef {@SPEF@}
read_sdc {@SDC@}
source {@HELPER@}

set table [open {@TABLE@} w]
foreach clock {@CLOCKS@} name {@REFERENCES@} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set mean [mean_clock_arrival $clock]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set chosen [get_full_name [lindex [at_mean_arrival $clock] end]]
  puts $table [join [list clock $clock $mean $arrival $chosen] "\\t"]
}
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  puts $table [join [list edge [get_full_name $port] [get_property $pin slew_max_rise] \\
    [get_property $pin slew_max_fall]] "\\t"]
}
puts $table done
close $table
"""

# Port timing of the routed block as a timing model states it: port delays of
# zero against the clock edge at the block's pin, the sign-off's edges at the
# inputs without their drivers' delay, the SDC's loads and derates, and no
# uncertainty.
TIMING = """\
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

# port delays, loads and edges
@DELAYS@
@EDGES@
set_clock_uncertainty 0 [all_clocks]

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
port_figures $table derated $paths

# the same without derates, for the integration notes
set_timing_derate -early 1.0
set_timing_derate -late 1.0
port_figures $table nominal $paths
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


# Liberty of the models, one statement a line
GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
NUMBER = re.compile(r"-?[\d.]+(?:e-?\d+)?")


def read_liberty(path):
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    header = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("/*") and text.endswith("*/"):
            header.append(text)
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
            rows = re.findall(r'"([^"]*)"', complex_.group(2)) or [complex_.group(2)]
            stack[-1]["attributes"][complex_.group(1)] = [[float(value) for value in NUMBER.findall(row)]
                                                         for row in rows]
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{text[:80]}'")
    if len(stack) != 1:
        raise CannotRun(f"{path}: ends inside a group")
    cells = [cell for library in root["groups"] for cell in library["groups"] if cell["kind"] == "cell"]
    if len(root["groups"]) != 1 or len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, not one library with one cell")
    return header, root["groups"][0], cells[0]


KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "c2o"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def model_arcs(cell, path):
    """{port: {"direction", "clock", "capacitance", "related", "arcs": {(kind, edge): table}}}"""
    pins = {}
    members = [pin for bus in cell["groups"] if bus["kind"] == "bus" for pin in bus["groups"]]
    for pin in cell["groups"] + members:
        if pin["kind"] != "pin":
            continue
        entry = {"direction": pin["attributes"].get("direction"), "clock": pin["attributes"].get("clock") == "true",
                 "capacitance": float(pin["attributes"].get("capacitance", "0")), "related": None, "arcs": {}}
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind not in KINDS:
                raise CannotRun(f"{path}: {pin['name']} has a {kind} arc, which the check cannot judge")
            related = timing["attributes"].get("related_pin")
            if entry["related"] not in (None, related):
                raise CannotRun(f"{path}: {pin['name']} has arcs related to {entry['related']} and {related}")
            entry["related"] = related
            for table in timing["groups"]:
                edge = EDGES.get(table["kind"])
                if edge:
                    entry["arcs"][(KINDS[kind], edge)] = table_of(table["attributes"], path, pin["name"])
        pins[pin["name"]] = entry
    return pins


def table_of(attributes, path, pin):
    values = attributes.get("values", [])
    first = attributes.get("index_1", [[]])[0]
    second = attributes.get("index_2", [[]])[0]
    if not first and not second and len(values) == 1 and len(values[0]) == 1:
        return ([], [], values)
    if not second:
        first, second, values = [0.0], first, values
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        raise CannotRun(f"{path}: a table of {pin} does not match its indices")
    return (first, second, values)


def interpolate(table, x, y):
    """Bilinear, with linear extrapolation past the last points, as OpenSTA reads a table."""
    first, second, values = table
    if not first and not second:
        return values[0][0]

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    i0, i1, a = bracket(first, x)
    j0, j1, b = bracket(second, y)
    return ((1 - a) * ((1 - b) * values[i0][j0] + b * values[i0][j1])
            + a * ((1 - b) * values[i1][j0] + b * values[i1][j1]))


# SDC as written by make handoff
NAMES = re.compile(r"\[get_(ports|pins|cells|clocks)\s+\{([^}]*)\}\]")


def read_sdc(path):
    text = read_text(path)
    sdc = {"text": text, "names": {"ports": set(), "pins": set(), "cells": set(), "clocks": set()},
           "clocks": {}, "delays": {}, "references": {}, "loads": {}}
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
            sdc["references"].setdefault(clock[0], set()).update(reference)
        elif words[0] == "set_load":
            value = next(word for word in words[1:] if NUMBER.fullmatch(word))
            sdc["loads"][NAMES.findall(line)[-1][1]] = float(value)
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


# openroad sessions
def start(name, template, fields, inputs, outputs, args):
    """Runs one session unless --reuse finds its outputs newer than its script and inputs."""
    script = template
    for key, value in fields.items():
        script = script.replace(key, value)
    tcl = args.out / f"{name}.tcl"
    for path in inputs:
        if not path.is_file():
            raise CannotRun(f"no {path}")
    fresh = (args.reuse and tcl.is_file() and tcl.read_text() == script and all(path.is_file() for path in outputs)
             and all(path.stat().st_mtime < output.stat().st_mtime for path in inputs + [tcl] for output in outputs))
    if fresh:
        return (name, None)
    tcl.write_text(script)
    for path in outputs:
        path.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.session_threads), "-exit", str(tcl)]
    print(f"{name}: {' '.join(command)}", file=sys.stderr, flush=True)
    log = open(args.out / f"{name}.log", "w")
    return (name, subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT))


def run_all(sessions, args):
    """Starts the sessions a few at a time and waits for all; returns the warnings of each log."""
    waiting = list(sessions)
    running = []
    warnings = {}
    try:
        while waiting or running:
            while waiting and len(running) < args.parallel:
                running.append(start(*waiting.pop(0), args))
            name, process = running.pop(0)
            log = args.out / f"{name}.log"
            if process:
                try:
                    status = process.wait(timeout=SESSION_SECONDS)
                except subprocess.TimeoutExpired:
                    raise CannotRun(f"openroad ran past {SESSION_SECONDS} s, see {log}") from None
                if status != 0:
                    raise CannotRun(f"openroad ended with status {status}, see {log}")
            warnings[name] = [line for line in read_text(log).splitlines() if "WARNING" in line or "ERROR" in line]
    finally:
        for _, process in running:
            if process and process.poll() is None:
                process.kill()
    return warnings


def read_table(path):
    lines = read_text(path).splitlines()
    if lines[-1:] != ["done"]:
        raise CannotRun(f"{path} is incomplete")
    return [line.split("\t") for line in lines[:-1]]


def read_conditions(path):
    clocks = {}
    edges = {}
    for number, fields in enumerate(read_table(path), 1):
        try:
            if fields[0] == "clock" and len(fields) == 5:
                clocks[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif fields[0] == "edge" and len(fields) == 4:
                edges[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{' '.join(fields)[:80]}'") from None
    return clocks, edges


def read_timing(path):
    periods = {}
    figures = {"nominal": {}, "derated": {}}
    for number, fields in enumerate(read_table(path), 1):
        if fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] in figures and len(fields) == 7 and fields[2] in ("0", "1"):
            figures[fields[0]][fields[1]] = [number_or_none(value) if fields[2] == "1" else None
                                             for value in fields[3:]]
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{' '.join(fields)[:80]}'")
    return periods, figures


def read_block(path):
    block = {"ports": {}, "masters": {}}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[0] == "die":
            block["die"] = [int(word) / int(words[5]) for word in words[1:5]]
        elif words[0] == "port":
            block["ports"][words[1]] = (words[2].lower(), words[3])
        elif words[0] == "master":
            block["masters"][words[1]] = (words[2], int(words[3]))
        elif words[0] != "done":
            raise CannotRun(f"{path}: cannot read '{line[:80]}'")
    return block


def number_or_none(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return None if abs(number) > 1e20 else number



def timing_values(figure, period, direction):
    """{(kind, edge): ns} as a model states them, from slack with zero port delays"""
    max_rise, max_fall, min_rise, min_fall = figure
    values = {}
    for edge, late, early in (("rise", max_rise, min_rise), ("fall", max_fall, min_fall)):
        if direction == "input":
            if late is not None:
                values[("setup", edge)] = period - late
            if early is not None:
                values[("hold", edge)] = -early
        else:
            if late is not None:
                values[("c2o", "late", edge)] = period - late
            if early is not None:
                values[("c2o", "early", edge)] = early
    return values


def block_end(text, start):
    """The index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise CannotRun("unbalanced braces")


def spoil(views, folder):
    """A copy of the views with the arcs of SPOILS moved."""
    spoiled = folder / "spoiled"
    shutil.rmtree(spoiled, ignore_errors=True)
    spoiled.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (spoiled / path.name).symlink_to(path.resolve())
    for corner, model, port, kind, shift in SPOILS:
        path = spoiled / f"{TOP}.{corner}.{model}.lib"
        text = path.read_text()
        path.unlink()
        tables = {"c2o": ("cell_rise", "cell_fall"), "setup": ("rise_constraint", "fall_constraint")}[kind]
        arc = {"c2o": "rising_edge", "setup": "setup_rising"}[kind]
        start = text.find(f'pin("{port}") {{')
        if start < 0:
            raise CannotRun(f"{path.name} has no pin {port}")
        end = block_end(text, start)
        moved = 0
        for timing in re.finditer(r"timing\(\) \{", text[start:end]):
            first = start + timing.start()
            last = block_end(text, first)
            group = text[first:last]
            if f"timing_type : {arc};" not in group:
                continue
            for table in tables:
                group, count = re.subn(
                    table + r"\((\w+)\) \{(.*?)values\(([^;]*)\);",
                    lambda match: f"{table}({match.group(1)}) {{{match.group(2)}values("
                    + re.sub(NUMBER, lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(3)) + ");",
                    group, flags=re.S)
                moved += count
            text = text[:first] + group + text[last:]
            end = block_end(text, start)
        if moved != 2:
            raise CannotRun(f"{path.name}: {moved} {kind} tables of {port} to move, not 2")
        path.write_text(text)
    return spoiled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True, help="the flow's results of the routed block")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run of that block")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--typ-libs", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="take the timing of an earlier run if still fresh")
    parser.add_argument("--spoil", action="store_true", help="check a copy with model arcs moved; must fail")
    args = parser.parse_args()
    args.odb = args.results / "6_final.odb"
    args.out.mkdir(parents=True, exist_ok=True)
    args.parallel = max(1, min(args.threads, 3))
    args.session_threads = max(1, args.threads // args.parallel)
    report = Report()
    try:
        views = spoil(args.handoff, args.out) if args.spoil else args.handoff
        judge(views, args, report)
        if args.spoil:
            for corner, model, port, kind, shift in SPOILS:
                if not any(miss.startswith(f"model {corner} {model}: {port} {kind} ") for miss in report.misses):
                    report.problems.append(f"the moved {kind} arc of {port} in the {model} model at {corner} "
                                           "was not caught")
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

    # constraints of every mode and corner
    sdcs = {(mode, corner): read_sdc(views / f"{TOP}.{mode}.{corner}.sdc") for mode in MODES for corner in SPEF_CORNERS}
    with open(views / f"{TOP}.arrival.csv") as stream:
        arrivals = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    for (mode, corner), sdc in sdcs.items():
        subject = f"SDC {mode} {corner}"
        head = sdc["text"].splitlines()[:3]
        check(any("Generated by flow/handoff.tcl" in line for line in head), subject, "no generator line")
        check(any(line.startswith(f"# Resolved at {corner}: ") for line in head), subject, "no resolved arrivals")
        sourced = [line for line in sdc["text"].splitlines()
                   if re.match(r"^\s*(source|read_sdc|at_mean_arrival|mean_clock_arrival)\b", line)
                   or "at_mean_arrival" in line]
        check(not sourced, subject, f"sources or measures: {sourced[:2]}")
        for port in sdc["names"]["ports"]:
            check(port in ports, subject, f"port {port} is not in the netlist")
        for cell in sdc["names"]["cells"]:
            check(cell in logical, subject, f"cell {cell} is not in {TOP}.v")
        for pin in sdc["names"]["pins"]:
            instance, _, terminal = pin.rpartition("/")
            check(instance in logical and terminal in logical[instance][1], subject, f"pin {pin} is not in {TOP}.v")
        for clock in sdc["names"]["clocks"]:
            check(clock in sdc["clocks"], subject, f"clock {clock} is not created")
        for clock, source in sdc["clocks"].items():
            check(source in ports and ports[source] == "input", subject, f"clock {clock} on {source}")
            check(len(sdc["references"].get(clock, ())) == 1, subject,
                  f"port delays of {clock} count from {sorted(sdc['references'].get(clock, ()))}, not one pin")
        rows = {row["clock"]: row for row in arrivals if row["mode"] == mode and row["corner"] == corner}
        check(set(rows) == set(sdc["clocks"]), subject, f"arrival table gives clocks {sorted(rows)}")
        for clock, row in rows.items():
            check({row["reference_pin"]} == sdc["references"].get(clock), subject,
                  f"{clock} reference pin {row['reference_pin']} in the arrival table")
    check(len(arrivals) == sum(len(sdc["clocks"]) for sdc in sdcs.values()), "arrival table",
          f"{len(arrivals)} rows, not one a clock, mode and corner")

    # Models, and the load at which each output is compared: the SDC's load and
    # the pin's own capacitance, which the model's tables count in.
    models = {}
    for corner in MODEL_CORNERS:
        whole, fraction, celsius = re.match(r"^[a-z]+_(\d+)p(\d+)V_(m?\d+)C$", corner).groups()
        for model in MODELS:
            name = f"{TOP}.{corner}.{model}.lib"
            header, library, cell = read_liberty(views / name)
            check(any("Generated by flow/handoff.tcl" in line for line in header), name, "no generator line")
            check(library["name"] == f"{TOP}_{corner}_{model}", name, f"library {library['name']}")
            check(cell["name"] == TOP, name, f"cell {cell['name']}")
            try:
                made = (float(library["attributes"]["nom_voltage"]), float(library["attributes"]["nom_temperature"]))
            except (KeyError, ValueError):
                raise CannotRun(f"{name} states no nominal voltage and temperature") from None
            check(made == (float(f"{whole}.{fraction}"), float(celsius.replace("m", "-"))), name,
                  f"made at {made[0]} V and {made[1]} C")
            models[corner, model] = model_arcs(cell, name)

    # ports to time: every port with a model arc or a port delay
    timed = {}
    for (mode, corner), sdc in sdcs.items():
        if mode == "func":
            for port, (command, clock) in sdc["delays"].items():
                timed[port] = ("input" if command == "set_input_delay" else "output", clock)
    sources = {source: clock for clock, source in sdcs["func", MODEL_CORNERS[0]]["clocks"].items()}
    for model in models.values():
        for port, entry in model.items():
            if entry["arcs"] and port not in timed:
                if entry["related"] not in sources:
                    raise CannotRun(f"{port} is related to {entry['related']}, which no clock is on")
                timed[port] = (entry["direction"], sources[entry["related"]])

    # the delivered constraints at every corner, then the port timing of each model corner
    libs = {"slow_1p08V_125C": args.slow_libs.split(), "fast_1p32V_m40C": args.fast_libs.split(),
            "typ_1p20V_25C": args.typ_libs.split()}
    sessions = []
    for (mode, corner), sdc in sdcs.items():
        clocks = sorted(sdc["clocks"])
        references = [next(iter(sdc["references"].get(clock, {""}))) for clock in clocks]
        sdc_path = (views / f"{TOP}.{mode}.{corner}.sdc").resolve()
        spef = (views / f"{TOP}.{corner}.spef").resolve()
        fields = {"@MODE@": mode, "@CORNER@": corner, "@LIBS@": " ".join(libs[corner]),
                  "@ODB@": str(args.odb.resolve()), "@SPEF@": str(spef), "@SDC@": str(sdc_path),
                  "@HELPER@": str(SIGNOFF_SDC), "@CLOCKS@": " ".join(clocks),
                  "@REFERENCES@": " ".join("{" + pin + "}" for pin in references),
                  "@TABLE@": str(args.out / f"conditions_{mode}_{corner}.tsv")}
        inputs = [args.odb, spef, sdc_path, SIGNOFF_SDC] + [Path(lib) for lib in libs[corner]]
        sessions.append((f"conditions_{mode}_{corner}", CONDITIONS, fields, inputs,
                         [args.out / f"conditions_{mode}_{corner}.tsv"]))
    warnings = run_all(sessions, args)
    conditions = {(mode, corner): read_conditions(args.out / f"conditions_{mode}_{corner}.tsv")
                  for mode, corner in sdcs}

    for (mode, corner), (clocks, _) in sorted(conditions.items()):
        for clock, (mean, arrival, chosen) in sorted(clocks.items()):
            check({chosen} == sdcs[mode, corner]["references"].get(clock), f"SDC {mode} {corner}",
                  f"{clock} counts from {sorted(sdcs[mode, corner]['references'].get(clock, ()))}, but the register "
                  f"nearest the mean arrival at {corner} is {chosen}")
            say(f"SDC {mode} {corner}: {clock} mean arrival {mean:.4f} ns, reference pin "
                f"{(arrival - mean) * 1000:+.3f} ps from it")

    sessions = []
    for corner in MODEL_CORNERS:
        sdc = sdcs["func", corner]
        kept = [line for line in sdc["text"].replace("\\\n", " ").splitlines()
                if not line.startswith(("set_input_delay ", "set_output_delay ", "set_driving_cell ",
                                        "set_clock_uncertainty "))]
        timing_sdc = args.out / f"timing_{corner}.sdc"
        if not timing_sdc.is_file() or timing_sdc.read_text() != "\n".join(kept) + "\n":
            timing_sdc.write_text("\n".join(kept) + "\n")
        _, edges = conditions["func", corner]
        lines = []
        for port, (direction, clock) in sorted(timed.items()):
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append(f"{command} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
            if direction == "output":
                lines.append(f"set_load {sdc['loads'].get(port, 0.0)} [get_ports {{{port}}}]")
        edge_lines = [f"set_input_transition -rise {rise} [get_ports {{{port}}}]\n"
                      f"set_input_transition -fall {fall} [get_ports {{{port}}}]"
                      for port, (rise, fall) in sorted(edges.items())]
        spef = (views / f"{TOP}.{corner}.spef").resolve()
        fields = {"@CORNER@": corner, "@LIBS@": " ".join(libs[corner]), "@ODB@": str(args.odb.resolve()),
                  "@SPEF@": str(spef), "@SDC@": str(timing_sdc), "@SUMMARY@": str(args.out / f"block_{corner}.txt"),
                  "@TABLE@": str(args.out / f"timing_{corner}.tsv"), "@DELAYS@": "\n".join(lines),
                  "@EDGES@": "\n".join(edge_lines), "@PORTS@": " ".join(f"{{{port}}}" for port in sorted(timed))}
        inputs = [args.odb, spef, timing_sdc] + [Path(lib) for lib in libs[corner]]
        sessions.append((f"timing_{corner}", TIMING, fields, inputs,
                         [args.out / f"timing_{corner}.tsv", args.out / f"block_{corner}.txt"]))
    warnings.update(run_all(sessions, args))
    for name, found in sorted(warnings.items()):
        check(not found, name, f"{len(found)} warnings, the first: {found[:1]}")
    results = {corner: read_timing(args.out / f"timing_{corner}.tsv") for corner in MODEL_CORNERS}
    block = read_block(args.out / f"block_{MODEL_CORNERS[0]}.txt")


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

    # models: ports, then arcs against the routed block
    rows = []
    for (corner, model), arcs in sorted(models.items()):
        subject = f"model {corner} {model}"
        periods, figures = results[corner]
        _, edges = conditions["func", corner]
        loads = sdcs["func", corner]["loads"]
        for name in sorted(set(arcs) | set(ports)):
            # write_timing_model lists the supply pins as plain inputs without arcs
            if name in supplies and name not in ports:
                check(not arcs[name]["arcs"], subject, f"supply pin {name} has arcs")
                continue
            if check(name in arcs, subject, f"no pin {name}") and check(name in ports, subject, f"pin {name} is no port"):
                check(arcs[name]["direction"] == ports[name], subject,
                      f"{name} is {arcs[name]['direction']}, in the netlist {ports[name]}")
        for clock, source in sdcs["func", corner]["clocks"].items():
            check(arcs.get(source, {}).get("clock"), subject, f"{source} is no clock pin")

        untimed = []
        for port, (direction, clock) in sorted(timed.items()):
            if port not in arcs:
                continue
            if port not in figures["derated"]:
                raise CannotRun(f"timing_{corner}.tsv has no row for {port}")
            entry = arcs[port]
            if all(value is None for value in figures["derated"][port]) and not entry["arcs"]:
                untimed.append(port)
            derated = timing_values(figures["derated"][port], periods[clock], direction)
            nominal = timing_values(figures["nominal"].get(port, [None] * 4), periods[clock], direction)
            source = sdcs["func", corner]["clocks"][clock]
            clock_edge = edges[source][0]
            for key in sorted(derated):
                if direction == "output" and key[1] != model:
                    continue
                kind, edge = key[0], key[-1]
                if not check((kind, edge) in entry["arcs"], subject,
                             f"{port} has no {' '.join(key)} arc, static timing gives {derated[key]:.4f} ns"):
                    continue
                check(entry["related"] == source, subject, f"{port} arc related to {entry['related']}, "
                      f"in the SDC {source}")
                if kind == "c2o":
                    point = entry["capacitance"] + loads.get(port, 0.0)
                else:
                    point = edges[port][0 if edge == "rise" else 1]
                value = interpolate(entry["arcs"][kind, edge], clock_edge, point)
                pessimism = derated[key] - value if key[1] == "early" else value - derated[key]
                check(pessimism >= -TOLERANCE_NS, subject,
                      f"{port} {' '.join(key)} {value:.4f} ns, derated static timing {derated[key]:.4f} ns")
                rows.append({"corner": corner, "model": model, "port": port, "arc": " ".join(key[:-1]),
                             "edge": edge, "side": "early" if kind == "hold" or key[1] == "early" else "late",
                             "clock_edge_ns": clock_edge, "point": point, "model_ns": value,
                             "timing_ns": derated[key], "pessimism_ns": pessimism,
                             "nominal_ns": nominal.get(key, math.nan)})
            for kind, edge in sorted(entry["arcs"]):
                keys = [(kind, edge)] if kind != "c2o" else [(kind, model, edge)]
                check(all(key in derated for key in keys), subject,
                      f"{port} {kind} {edge} arc, static timing finds no path")
        say(f"{subject}: no path and no arc at {', '.join(untimed) or 'no port'}")

    fields = ["corner", "model", "port", "arc", "edge", "side", "clock_edge_ns", "point", "model_ns", "timing_ns",
              "pessimism_ns", "nominal_ns"]
    name = "arcs_spoiled.csv" if args.spoil else "arcs.csv"
    with open(args.out / name, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/check_views.py: model arcs against derated static timing of "
                     f"{args.odb}; point is the input edge or the total load\n")
        writer = csv.DictWriter(stream, fieldnames=fields, restval="")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.5f}" if isinstance(value, float) else value for key, value in row.items()})

    say("Model arcs against derated static timing at the sign-off's edges and loads. Pessimism is the model's "
        "margin over that timing (a larger setup, hold or late arc, a smaller early one); below "
        f"-{TOLERANCE_NS * 1000:.0f} ps an arc is optimistic and fails. The last column gives what the derates "
        "add to the timing without them.")
    say(f"{'corner':17s}{'side':7s}{'arcs':>6s}{'least pessimism':>17s}  {'at':30s}{'most':>10s}  {'at':30s}"
        f"{'derates add':>12s}")
    for corner in MODEL_CORNERS:
        for side, kinds in (("early", "hold and early clock-to-output"), ("late", "setup and late clock-to-output")):
            group = [row for row in rows if row["corner"] == corner and row["side"] == side]
            if not check(group, f"model {corner}", f"no {kinds} arc compared"):
                continue
            least = min(group, key=lambda row: row["pessimism_ns"])
            most = max(group, key=lambda row: row["pessimism_ns"])
            added = max(group, key=lambda row: abs(row["timing_ns"] - row["nominal_ns"]))
            say(f"{corner:17s}{side:7s}{len(group):6d}{least['pessimism_ns'] * 1000:+14.2f} ps  "
                f"{least['port'] + ' ' + least['arc'] + ' ' + least['edge']:30s}{most['pessimism_ns'] * 1000:+7.2f} ps  "
                f"{most['port'] + ' ' + most['arc'] + ' ' + most['edge']:30s}"
                f"{abs(added['timing_ns'] - added['nominal_ns']) * 1000:9.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
