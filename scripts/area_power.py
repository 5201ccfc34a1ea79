#!/usr/bin/env python3
"""Standard cells, area, wire and workload power of the routed block, by unit and by purpose."""

import argparse
import collections
import csv
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ROOT / "build/signoff/full"
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CORNER = "typ_1p20V_25C"
MODE = "func"

# The power session repeats the sign-off's, so the totals agree to rounding.
TOLERANCE_PCT = 0.1

# Purposes, in the order of the tables. A cell takes the first rule that
# matches its master or its name:
#   fill             LEF class CORE SPACER, WELLTAP or ENDCAP, or a fill cell of
#                    tech/cells_fill.txt; left out of every total
#   sram             a BLOCK master, one of the SRAM macros
#   sram_pin         sram_pin_N_buf, the buffers that flow/sram_pins.tcl puts at
#                    every driven SRAM input and loaded SRAM output
#   clock_tree       clkbuf_*, clkload* (the tree builder's dummy loads),
#                    delaybuf_* and clknet_split_N_buf (flow/cts_post.tcl)
#   hold             hold*, inserted by repair_timing -hold
#   repair           place* (the repair_design buffers that timing-driven
#                    global placement keeps), rebuffer*, split*, wire*,
#                    max_cap*, max_length*, load_slew*, fanout* and clone*,
#                    inserted by repair_design and repair_timing -setup
#   port             input* and output*, the port buffers of buffer_ports
#   antenna          ANTENNA_*, diodes of repair_antennas
#   tie              sg13g2_tiehi and sg13g2_tielo, whatever their name
#   clock_gate       the sg13g2_slgcp and sg13g2_lgcp cells of cpi_clock_gate
#   scan_flop        a scan flip-flop (SCD and SCE pins)
#   flop             any other sequential cell
#   logic            any other cell with a synthesis name (_N_, or a unit
#                    prefix that names its register or instance)
# A name-pattern rule also needs the expected kind of master (a buffer,
# inverter or delay cell for a buffer rule), and a cell that no rule places
# stops the script.
PURPOSES = ["logic", "flop", "scan_flop", "clock_tree", "clock_gate", "hold", "repair", "port", "sram_pin",
            "tie", "antenna", "sram"]
LABELS = {"logic": "logic", "flop": "flops", "scan_flop": "scan flops", "clock_tree": "clock-tree buffers",
          "clock_gate": "clock gates", "hold": "hold buffers", "repair": "setup and slew repair",
          "port": "port buffers", "sram_pin": "SRAM pin-edge buffers", "tie": "tie cells",
          "antenna": "antenna diodes", "sram": "SRAM macros", "fill": "fill (excluded)"}
# power groups: clock network, registers, combinational logic and SRAMs
GROUPS = {"clock_tree": "clock", "clock_gate": "clock", "flop": "registers", "scan_flop": "registers",
          "sram": "srams"}
GROUP_ORDER = ["clock", "registers", "logic", "srams"]
# the sign-off's figures for the same groups, as OpenSTA forms them
SIGNOFF_GROUPS = {"clock": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw",
                  "srams": "macro_power_mw"}

BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|dlyb\w*)_\d+$")
NAME_RULES = [
    ("sram_pin", re.compile(r"^sram_pin_\d+_buf$"), BUFFER_MASTER),
    ("clock_tree", re.compile(r"^(clkbuf_\S+|clkload\d+|delaybuf_\S+|clknet_split_\d+_buf)$"), BUFFER_MASTER),
    ("hold", re.compile(r"^hold\d+$"), BUFFER_MASTER),
    ("repair", re.compile(r"^(place|rebuffer|split|wire|max_cap|max_length|load_slew|fanout)\d+$"), BUFFER_MASTER),
    ("repair", re.compile(r"^clone\d+$"), re.compile(r"^sg13g2_\w+$")),
    ("port", re.compile(r"^(input|output)\d+$"), BUFFER_MASTER),
    ("antenna", re.compile(r"^ANTENNA_\w+$"), re.compile(r"^sg13g2_antenna\w*$")),
]
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

# Units are the top-level instances: g_lane[N] for a lane, u_* for the others.
UNIT = re.compile(r"^(g_lane\[\d+\]|u_\w+)\.")
# A clock-tree cell whose loads lie in more than one unit belongs to this one.
CLOCK_TRUNK = "clock trunk"
TOP = "top"


class CannotRun(Exception):
    pass


class Misfit(Exception):
    """a cell that the rules cannot place"""


def fill_masters():
    names = set()
    with open(ROOT / "tech/cells_fill.txt") as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                names.add(line.strip())
    return names


def purpose_of(inst, fills):
    master = inst.getMaster()
    kind = master.getType()
    cell = master.getName()
    name = inst.getName().replace("\\", "")
    if kind in PHYSICAL_TYPES or cell in fills:
        return "fill"
    if master.isBlock():
        return "sram"
    for purpose, pattern, masters in NAME_RULES:
        if pattern.match(name):
            if not masters.match(cell):
                raise Misfit(f"{name} is named as {LABELS[purpose]} but is a {cell}")
            return purpose
    # repair_tie_fanout names each copy after the tie cell it splits
    if TIE.match(cell):
        return "tie"
    if not (SYNTHESIS_NAME.match(name) or UNIT.match(name)):
        raise Misfit(f"no rule places {name} ({cell}, {kind})")
    if kind != "CORE":
        raise Misfit(f"{name} is a {cell} of class {kind}, which no rule expects")
    if CLOCK_GATE.match(cell):
        return "clock_gate"
    if master.isSequential():
        return "scan_flop" if master.findMTerm("SCD") and master.findMTerm("SCE") else "flop"
    return "logic"


def read_cells(block):
    """{name: cell record} of every instance, with its purpose, unit (when its name gives one),
    area in um2, and the cells it drives and is driven by"""
    dbu = block.getDbUnitsPerMicron()
    fills = fill_masters()
    cells = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster()
        purpose = purpose_of(inst, fills)
        named = UNIT.match(name)
        cells[name] = {"purpose": purpose, "unit": named.group(1) if named else None,
                       "area": master.getWidth() * master.getHeight() / dbu ** 2,
                       "loads": [], "drivers": [], "peers": [], "port_loads": 0}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = []
        loads = []
        for iterm in net.getITerms():
            name = iterm.getInst().getName().replace("\\", "")
            if iterm.isOutputSignal():
                drivers.append(name)
            elif iterm.isInputSignal():
                loads.append(name)
        outputs = sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for driver in drivers:
            cells[driver]["loads"] += loads
            cells[driver]["port_loads"] += outputs
        for load in loads:
            cells[load]["drivers"] += drivers
            if not drivers:
                cells[load]["peers"] += [other for other in loads if other != load]
    return cells


def vote(cell, cells, side):
    """The unit that most of the cell's loads (or drivers) belong to, or None."""
    units = collections.Counter(cells[other]["unit"] for other in cell[side]
                                if cells[other]["unit"] is not None and cells[other]["purpose"] != "fill")
    if not units:
        return None
    if cell["purpose"] == "clock_tree" and side == "loads":
        return next(iter(units)) if len(units) == 1 else CLOCK_TRUNK
    # most pins first, then the unit's name, so that a tie always goes the same way
    return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]


def attribute(cells):
    """Gives every unnamed cell a unit: the unit of what it drives, else of what drives it.

    A cell whose name carries no unit (a synthesized gate, a repair, port, hold
    or SRAM pin buffer, a tree buffer) joins the unit that most of its loads
    belong to, so logic and buffers join the unit of the register or macro
    they feed. The loads are settled first, in reverse topological order. A
    cell that drives only ports or nothing joins the unit of most of its
    drivers, and one on a net that a port drives, the unit of the net's other
    loads. A clock-tree cell whose loads span several units is the clock
    trunk, and a cell that touches only ports is the top level's."""
    order = []
    state = {}
    for start in cells:
        if cells[start]["unit"] is not None or start in state:
            continue
        stack = [(start, iter(cells[start]["loads"]))]
        state[start] = "open"
        while stack:
            name, loads = stack[-1]
            for load in loads:
                if cells[load]["unit"] is not None or state.get(load) == "done":
                    continue
                if state.get(load) == "open":
                    raise CannotRun(f"combinational loop through {load} and {name}")
                state[load] = "open"
                stack.append((load, iter(cells[load]["loads"])))
                break
            else:
                stack.pop()
                state[name] = "done"
                order.append(name)
    for name in order:
        cells[name]["unit"] = vote(cells[name], cells, "loads")

    # backwards from the ports: drivers first
    for name in reversed(order):
        if cells[name]["unit"] is None:
            cells[name]["unit"] = vote(cells[name], cells, "drivers")
    # then by the other loads of a net that a port drives (antenna diodes at the input pins)
    for name in reversed(order):
        if cells[name]["unit"] is None:
            cells[name]["unit"] = vote(cells[name], cells, "peers")

    # what touches only ports is the top level's own (the tied scan outputs before stitching)
    for cell in cells.values():
        if cell["unit"] is None and not cell["loads"] and not cell["drivers"] and cell["port_loads"]:
            cell["unit"] = TOP
    homeless = [name for name, cell in cells.items() if cell["unit"] is None and cell["purpose"] != "fill"]
    if homeless:
        raise Misfit(f"{len(homeless)} cells reach no unit either way, such as {', '.join(sorted(homeless)[:3])}")


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def wire_lengths(block, cells):
    """{(unit, purpose): [routed length, half-perimeter of the pins] in um} of the signal and clock
    nets, each counted with the cell that drives it (a net that a port drives, with the cell that
    it feeds)"""
    dbu = block.getDbUnitsPerMicron()
    lengths = collections.defaultdict(lambda: [0.0, 0.0])
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        owner = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                owner = iterm.getInst().getName()
                break
        if owner is None:
            loads = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
            owner = loads[0] if loads else None
        if owner is None:
            raise CannotRun(f"net {net.getName()} has wires but neither a driver nor a load")
        points = [pin_point(iterm) for iterm in net.getITerms()]
        points += [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                   for box in (bterm.getBBox() for bterm in net.getBTerms())]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        cell = cells[owner.replace("\\", "")]
        entry = lengths[(cell["unit"], cell["purpose"])]
        entry[0] += wire.getLength() / dbu
        entry[1] += (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    if unrouted:
        raise CannotRun(f"{len(unrouted)} connected nets have no wires, such as {unrouted[0]}: not a routed database")
    return lengths


def signoff_figures(report):
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    for key in ["power_mw"] + list(SIGNOFF_GROUPS.values()):
        if not isinstance(figures.get(key), (int, float)):
            raise CannotRun(f"{report} has no figure {key}: not a run of the power check")
    return figures


def liberty_files(signoff):
    """The typical standard cells and the SRAM models that the sign-off's power session read. It
    keeps those beside the session: the kit's, with each A_DOUT arc made combinational. With the
    kit's own the total read 0.17% lower on run G10 before its ECO stage."""
    try:
        stdcells = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{CORNER}.lib"
    except KeyError as missing:
        raise CannotRun(f"{missing.args[0]} is not set") from None
    if not stdcells.is_file():
        raise CannotRun(f"no Liberty file {stdcells}")
    macros = {}
    for path in sorted((signoff / "power").glob("macro*.lib")):
        with open(path) as stream:
            found = re.search(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M)
        if found:
            macros[found.group(1)] = path
    missing = [name for name in SRAMS if name not in macros]
    if missing:
        raise CannotRun(f"{signoff / 'power'} holds no SRAM model of {', '.join(missing)}")
    return [stdcells] + [macros[name] for name in SRAMS]


def unit_order(unit):
    lane = re.match(r"^g_lane\[(\d+)\]$", unit)
    if lane:
        return (0, int(lane.group(1)), unit)
    return (2, 0, unit) if unit in (CLOCK_TRUNK, TOP) else (1, 0, unit)


def group_of(purpose):
    return GROUPS.get(purpose, "logic")


def tables(cells, lengths, powers, shares):
    """Rows of (unit, purpose) with cells, area, wire and power, and the excluded fill. The wire's
    part of the switching power is each cell's switching power times the wire's share of the
    capacitance that it drives."""
    rows = {}
    fill = {"cells": 0, "area": 0.0}
    for name, cell in cells.items():
        if cell["purpose"] == "fill":
            fill["cells"] += 1
            fill["area"] += cell["area"]
            continue
        row = rows.setdefault((cell["unit"], cell["purpose"]), {"cells": 0, "area": 0.0, "wire": 0.0,
                                                                 "hpwl": 0.0, "power": [0.0, 0.0, 0.0, 0.0],
                                                                 "wire_switching": 0.0})
        row["cells"] += 1
        row["area"] += cell["area"]
        if name not in powers:
            raise CannotRun(f"the power session gave no power for {name}")
        row["power"] = [total + part for total, part in zip(row["power"], powers[name])]
        row["wire_switching"] += powers[name][1] * shares.get(name, 0.0)
    for key, (length, hpwl) in lengths.items():
        if key not in rows:
            raise CannotRun(f"wire of {key[0]} {key[1]} without a cell")
        rows[key]["wire"] += length
        rows[key]["hpwl"] += hpwl
    return rows, fill


def print_tables(rows, fill, figures):
    units = sorted({unit for unit, _ in rows}, key=unit_order)
    purposes = [purpose for purpose in PURPOSES if any(key[1] == purpose for key in rows)]
    cell_purposes = [purpose for purpose in purposes if purpose != "sram"]

    def total(unit=None, purpose=None, group=None, field="cells"):
        scale = {"power": lambda row: row["power"][3] * 1e3, "wire_switching": lambda row: row[field] * 1e3}
        return sum(scale.get(field, lambda row: row[field])(row) for (u, p), row in rows.items()
                   if (unit is None or u == unit) and (purpose is None or p == purpose)
                   and (group is None or group_of(p) == group))

    headers = {"logic": "logic", "flop": "flops", "scan_flop": "scan", "clock_tree": "tree", "clock_gate": "gates",
               "hold": "hold", "repair": "repair", "port": "port", "sram_pin": "sram pin", "tie": "tie",
               "antenna": "diode"}
    print("Standard cells by unit and purpose (fill excluded), with their area and the wire of the nets they drive")
    print(f"{'unit':18s}" + "".join(f"{headers[p]:>9s}" for p in cell_purposes)
          + f"{'cells':>9s}{'area um2':>11s}{'wire mm':>9s}{'/hpwl':>7s}")
    for unit in units + [None]:
        std = [p for p in cell_purposes]
        line = f"{unit or 'all':18s}" + "".join(f"{total(unit, p):9d}" for p in std)
        cells = sum(total(unit, p) for p in std)
        area = sum(total(unit, p, field="area") for p in std)
        wire = total(unit, field="wire")
        print(line + f"{cells:9d}{area:11.0f}{wire / 1e3:9.1f}{wire / total(unit, field='hpwl'):7.3f}")
    print(f"{'area um2':18s}" + "".join(f"{total(None, p, field='area'):9.0f}" for p in cell_purposes))
    print("/hpwl: routed wire over the half-perimeter of each net's pins")
    print(f"excluded: {fill['cells']} fill cells, {fill['area']:.0f} um2; "
          f"{total(purpose='sram')} SRAM macros, {total(purpose='sram', field='area'):.0f} um2")

    whole = total(field="power")
    print(f"\nWorkload power by unit and group, mW, mode {MODE}, {CORNER}")
    print(f"{'unit':18s}" + "".join(f"{g:>11s}" for g in GROUP_ORDER)
          + f"{'total':>11s}{'share':>8s}{'wire':>9s}")
    for unit in units + [None]:
        line = f"{unit or 'all':18s}" + "".join(f"{total(unit, group=g, field='power'):11.3f}" for g in GROUP_ORDER)
        amount = total(unit, field="power")
        print(line + f"{amount:11.3f}{100 * amount / whole:7.1f}%{total(unit, field='wire_switching'):9.3f}")
    print(f"{'sign-off':18s}" + "".join(f"{figures[SIGNOFF_GROUPS[g]]:11.3f}" for g in GROUP_ORDER)
          + f"{figures['power_mw']:11.3f}")
    print("wire: the part of the switching power that charges wire, not pins")
    print("\nBy purpose: cells, area um2, power mW")
    for purpose in purposes:
        print(f"{LABELS[purpose]:24s}{total(purpose=purpose):8d}{total(purpose=purpose, field='area'):11.0f}"
              f"{total(purpose=purpose, field='power'):10.3f}")


def write_csv(path, rows, fill, args):
    fields = ["unit", "purpose", "group", "cells", "area_um2", "wire_um", "hpwl_um", "internal_mw", "switching_mw",
              "leakage_mw", "power_mw", "wire_switching_mw"]
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/area_power.py on run {args.run}, from the sign-off's layout, "
                     f"{CORNER} extraction and workload activity (mode {MODE})\n")
        writer = csv.writer(stream)
        writer.writerow(fields)
        for (unit, purpose), row in sorted(rows.items(), key=lambda item: (unit_order(item[0][0]),
                                                                           PURPOSES.index(item[0][1]))):
            power = [f"{round(1e3 * value, 4) + 0.0:.4f}" for value in row["power"] + [row["wire_switching"]]]
            writer.writerow([unit, purpose, group_of(purpose), row["cells"], f"{row['area']:.1f}",
                             f"{row['wire']:.0f}", f"{row['hpwl']:.0f}"] + power)
        writer.writerow(["-", "fill", "-", fill["cells"], f"{fill['area']:.1f}"] + [""] * 7)


# The power session repeats the sign-off's from what it keeps in its output
# folder: its layout, typical extraction and port loads, and the workload's
# activity of every pin as a Tcl file that sets each pin when it is sourced.
# No clock is defined, as at sign-off.
ACTIVITY = "activity/activity.tcl"
PORT_LOADS = "power/ports.sdc"
POWER_SESSION = """\
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {{{spef}}}] 1]
read_spef {{{spef}}}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {{{ports}}}
namespace eval ::so {{}}
source {{{activity}}}

set table [open {{{table}}} w]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {{
  puts $table "[get_full_name $inst]\t[sta::instance_power $inst $scene]"
}}
puts $table "@design\t[lrange [sta::design_power $scene] 0 3]"
close $table
"""


def workload_power(design, args):
    """{cell name: (internal, switching, leakage, total) in W} and the design's total in W, from the
    sign-off's corner, parasitics and workload activity"""
    activity = args.signoff / ACTIVITY
    spef = args.signoff / f"parasitics/{CORNER}.spef"
    ports = args.signoff / PORT_LOADS
    for path in (activity, spef, ports):
        if not path.is_file():
            raise CannotRun(f"{path} does not exist: not a sign-off run with the power check")
    table = args.out / "instance_power.tsv"
    table.unlink(missing_ok=True)
    script = POWER_SESSION.format(spef=spef, ports=ports, activity=activity, table=table)
    # evalTclString keeps quiet about errors, so the session reports its own
    result = design.evalTclString(f"if {{[catch {{\n{script}}} message]}} {{set message}} else {{set done ok}}")
    if result != "ok":
        raise CannotRun(f"power session: {result}")
    if not table.is_file():
        raise CannotRun(f"the power session wrote no {table}")
    powers = {}
    design_total = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            values = tuple(float(value) for value in fields[1].split())
            if fields[0] == "@design":
                design_total = values[3]
            elif len(values) != 4:
                raise ValueError
            else:
                powers[fields[0].replace("\\", "")] = values
        except (IndexError, ValueError):
            raise CannotRun(f"{table}:{number}: cannot read '{line[:80]}'") from None
    if design_total is None:
        raise CannotRun(f"{table} is incomplete")
    return powers, design_total


def wire_shares(design, block, powers):
    """{cell name: share of its output nets' capacitance that is wire}, for the cells whose
    switching power is above zero, from the extraction that the power session read"""
    import openroad
    timing = openroad.Timing(design)
    corner = timing.getCorners()[0]
    shares = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name not in powers or powers[name][1] <= 0:
            continue
        total = 0.0
        pins = 0.0
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            total += timing.getNetCap(net, corner, timing.Max)
            pins += sum(timing.getPortCap(load, corner, timing.Max) for load in net.getITerms()
                        if load.isInputSignal())
        shares[name] = max(0.0, total - pins) / total if total > 0 else 0.0
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, help="routed database; default: the sign-off's layout/final.odb")
    parser.add_argument("--signoff", type=Path, default=SIGNOFF,
                        help="output folder of a sign-off run with the power check, whose total must agree")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own/area_power")
    parser.add_argument("--output", type=Path, help="CSV of the table; default: area_power.csv in --out")
    parser.add_argument("--run", default="(unnamed)", help="name of the run, for the first line of the CSV")
    parser.add_argument("--spoil", action="store_true",
                        help="add a buffer that no rule places to the database in memory, which must fail")
    args = parser.parse_args()
    for key in ("odb", "signoff", "out", "output"):
        if getattr(args, key) is not None:
            setattr(args, key, getattr(args, key).resolve())
    args.odb = args.odb or args.signoff / "layout/final.odb"
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        import openroad
        if not args.odb.is_file():
            raise CannotRun(f"{args.odb} does not exist")
        figures = signoff_figures(args.signoff / "report.json")
        tech = openroad.Tech()
        for path in liberty_files(args.signoff):
            tech.readLiberty(str(path))
        design = openroad.Design(tech)
        design.readDb(str(args.odb))
        block = design.getBlock()
        if args.spoil:
            import odb
            odb.dbInst.create(block, block.getDataBase().findMaster("sg13g2_buf_1"), "spare_buffer_1")
        cells = read_cells(block)
        attribute(cells)
        lengths = wire_lengths(block, cells)
        powers, design_total = workload_power(design, args)
        shares = wire_shares(design, block, powers)
    except Misfit as error:
        print(f"area and power: FAIL, {error}")
        return 1
    except (CannotRun, OSError) as error:
        print(f"area and power: cannot run: {error}")
        return 2

    rows, fill = tables(cells, lengths, powers, shares)
    print_tables(rows, fill, figures)
    write_csv(args.output or args.out / "area_power.csv", rows, fill, args)

    counted = sum(row["power"][3] for row in rows.values()) * 1e3
    reported = figures["power_mw"]
    difference = round(100 * (counted - reported) / reported, 4) + 0.0
    print(f"\ntotal {counted:.3f} mW over the cells, {design_total * 1e3:.3f} mW for the design, "
          f"{reported:.3f} mW at sign-off: {round(counted - reported, 4) + 0.0:+.4f} mW, {difference:+.4f}% "
          f"(tolerance {TOLERANCE_PCT}%)")
    if abs(difference) > TOLERANCE_PCT:
        print("area and power: FAIL, the power total is not the sign-off's")
        return 1
    print("area and power: PASS")
    return 0


if __name__ == "__main__":
    status = main()
    # openroad -python turns every SystemExit into a traceback and status 1
    sys.stdout.flush()
    os._exit(status)
