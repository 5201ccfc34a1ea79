#!/usr/bin/env python3
"""Cell density of each lane's region after placement, and routing congestion there after global routing."""

import argparse
import bisect
import collections
import csv
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/marfik_cpi/base"
sys.path.insert(0, str(ROOT / "flow"))

LANE = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.")
UNIT = re.compile(r"^(g_lane\\?\[\d+\\?\]|u_\w+)\.")
ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Flat synthesis keeps unit names on registers and a few named cells only, so
# every other cell joins the unit that most of its neighbours belong to. Nets
# above this fanout (enables, resets, broadcasts) are not followed.
NEIGHBOUR_FANOUT = 16
PROPAGATION_ROUNDS = 50

# the lane's box leaves out the outermost 1% of its cells on every side
BOX_SHARE = 0.01


class CannotRun(Exception):
    pass


def read_block(path):
    import odb
    if not Path(path).is_file():
        raise CannotRun(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        raise CannotRun(f"{path}: no design")
    return database.getChip().getBlock()


def union_area(boxes, region):
    """Area of the union of boxes inside region, all as (x0, y0, x1, y1)."""
    clipped = [(max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def inside(point, region):
    return region[0] <= point[0] < region[2] and region[1] <= point[1] < region[3]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def placed_cells(block):
    """{name: [unit or None, area in um2, centre in um]} of the placed standard cells, and
    {name: (instance, rectangle in um)} of the macros"""
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if master.isBlock():
            macros[inst.getName()] = (inst, rect)
            continue
        if not master.getType().startswith("CORE") or master.isFiller():
            continue
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            raise CannotRun(f"{inst.getName()} is not placed")
        unit = UNIT.match(inst.getName())
        cells[inst.getName()] = [unit.group(1) if unit else None, master.getWidth() * master.getHeight() / dbu ** 2,
                                 ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)]
    return cells, macros


def attribute(block, cells):
    """Gives every unnamed cell the unit most of its neighbours belong to."""
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = [iterm.getInst().getName() for iterm in net.getITerms()]
        members = [name for name in members if name in cells]
        if len(members) > NEIGHBOUR_FANOUT:
            continue
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

    for _ in range(PROPAGATION_ROUNDS):
        changed = {}
        for name, cell in cells.items():
            if cell[0] is not None:
                continue
            votes = collections.Counter(cells[other][0] for other in neighbours[name] if cells[other][0] is not None)
            if votes:
                changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        for name, unit in changed.items():
            cells[name][0] = unit


def lane_strips(macros, core, depth):
    """{lane: (bank rectangle, strip along the bank's pin edge)}; a bank's pins face the core's middle."""
    middle = (core[1] + core[3]) / 2
    strips = {}
    for name, (inst, rect) in macros.items():
        lane = LANE.match(name)
        if not lane:
            continue
        if rect[3] <= middle:
            strip = (rect[0], rect[3], rect[2], min(core[3], rect[3] + depth))
        else:
            strip = (rect[0], max(core[1], rect[1] - depth), rect[2], rect[1])
        strips[int(lane.group(1))] = (rect, strip)
    if not strips:
        raise CannotRun("no lane bank (a macro named g_lane[N]...) in the placed database")
    return strips


def density(cells, region, blocked):
    free = (region[2] - region[0]) * (region[3] - region[1]) - union_area(blocked, region)
    if free <= 0:
        raise CannotRun(f"region {region} has no room for cells")
    area = sum(cell[1] for cell in cells.values() if inside(cell[2], region))
    return area / free


def congestion(block, region, macros):
    """{layer: (mean usage %, highest usage %, gcells at or above capacity, gcells)} of the gcells whose
    centre lies in region and off every macro, usage including the tracks that obstructions take."""
    grid = block.getGCellGrid()
    if grid is None:
        raise CannotRun("the routed database holds no gcell grid, so no congestion")
    dbu = block.getDbUnitsPerMicron()
    xs = [x / dbu for x in grid.getGridX()]
    ys = [y / dbu for y in grid.getGridY()]
    if len(xs) < 2 or len(ys) < 2:
        raise CannotRun("the gcell grid is empty")
    die = block.getDieArea()
    xs.append(die.xMax() / dbu)
    ys.append(die.yMax() / dbu)
    tech = block.getDataBase().getTech()
    figures = {}
    for name in ROUTING_LAYERS:
        layer = tech.findLayer(name)
        usages = []
        full = 0
        for i in range(bisect.bisect_right(xs, region[0]) - 1, min(len(xs) - 1, bisect.bisect_left(xs, region[2]))):
            for j in range(bisect.bisect_right(ys, region[1]) - 1, min(len(ys) - 1,
                                                                          bisect.bisect_left(ys, region[3]))):
                centre = ((xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2)
                if not inside(centre, region) or any(inside(centre, rect) for _, rect in macros.values()):
                    continue
                capacity = grid.getCapacity(layer, i, j)
                usage = grid.getUsage(layer, i, j)
                if capacity <= 0:
                    continue
                usages.append(100 * usage / capacity)
                full += usage >= capacity
        if not usages:
            raise CannotRun(f"no gcell of {name} in region {region}")
        figures[name] = (sum(usages) / len(usages), max(usages), full, len(usages))
    if all(figures[name][0] == 0 for name in ROUTING_LAYERS):
        raise CannotRun("every gcell reads no usage: the database holds no global routes")
    return figures


def box_text(box):
    return f"{box[0]:.0f} {box[1]:.0f} {box[2]:.0f} {box[3]:.0f}"


def measure(args):
    import floorplan

    placed = read_block(args.place)
    dbu = placed.getDbUnitsPerMicron()
    core_box = placed.getCoreArea()
    core = (core_box.xMin() / dbu, core_box.yMin() / dbu, core_box.xMax() / dbu, core_box.yMax() / dbu)
    blocked = [(b.getBBox().xMin() / dbu, b.getBBox().yMin() / dbu, b.getBBox().xMax() / dbu,
                b.getBBox().yMax() / dbu) for b in placed.getBlockages()]
    cells, macros = placed_cells(placed)
    blocked += [rect for _, rect in macros.values()]
    named = collections.Counter(cell[0] for cell in cells.values())
    lane_units = {int(match.group(1)): unit for unit in named if unit and (match := LANE.match(f"{unit}."))}
    attribute(placed, cells)
    strips = lane_strips(macros, core, floorplan.LANE_DEPTH_UM)

    rows = []
    for lane, (_, strip) in sorted(strips.items()):
        unit = lane_units.get(lane)
        own = {name: cell for name, cell in cells.items() if unit and cell[0] == unit}
        if not own:
            raise CannotRun(f"lane {lane} has a bank but no cell named g_lane[{lane}]")
        xs = [cell[2][0] for cell in own.values()]
        ys = [cell[2][1] for cell in own.values()]
        box = (percentile(xs, BOX_SHARE), percentile(ys, BOX_SHARE),
               percentile(xs, 1 - BOX_SHARE), percentile(ys, 1 - BOX_SHARE))
        area = sum(cell[1] for cell in own.values())
        box_free = (box[2] - box[0]) * (box[3] - box[1]) - union_area(blocked, box)
        in_strip = sum(cell[1] for cell in own.values() if inside(cell[2], strip))
        strip_area = sum(cell[1] for cell in cells.values() if inside(cell[2], strip))
        rows.append({"lane": lane, "named_cells": named[unit], "cells": len(own), "area_um2": area,
                     "box": box, "box_lane_density": area / box_free, "box_density": density(cells, box, blocked),
                     "strip": strip, "strip_density": density(cells, strip, blocked),
                     "lane_share_in_strip": in_strip / area, "strip_share_of_lane": in_strip / strip_area})
    whole = density(cells, core, blocked)

    routed = read_block(Path(args.route)) if args.route else None
    if routed:
        _, routed_macros = placed_cells(routed)
        for row in rows:
            row["strip_congestion"] = congestion(routed, row["strip"], routed_macros)
            row["box_congestion"] = congestion(routed, row["box"], routed_macros)
        core_congestion = congestion(routed, core, routed_macros)

    print(f"Lanes of {args.place}: the lane's cells are those named g_lane[N] ({sum(r['named_cells'] for r in rows)} "
          "in all) and the unnamed cells that most of their neighbours join; the box holds 98% of them each way; "
          f"the strip is the bank's width and {floorplan.LANE_DEPTH_UM:g} um deep along its pin edge. "
          "Density is cell area over the area left by macros and keep-outs.")
    print(f"{'lane':>4s}{'named':>7s}{'cells':>7s}{'area um2':>10s}  {'box (um)':21s}{'lane in box':>12s}"
          f"{'all in box':>11s}  {'strip (um)':21s}{'all in strip':>13s}{'lane in strip':>14s}{'strip is lane':>14s}")
    for row in rows:
        print(f"{row['lane']:4d}{row['named_cells']:7d}{row['cells']:7d}{row['area_um2']:10.0f}  "
              f"{box_text(row['box']):21s}{100 * row['box_lane_density']:11.1f}%{100 * row['box_density']:10.1f}%  "
              f"{box_text(row['strip']):21s}{100 * row['strip_density']:12.1f}%"
              f"{100 * row['lane_share_in_strip']:13.1f}%{100 * row['strip_share_of_lane']:13.1f}%")
    print(f"core: {100 * whole:.1f}% of the area left by macros and keep-outs")

    if routed:
        print(f"\nCongestion of {args.route}: usage of the gcells off the macros against their tracks, "
              "obstructions and the flow's layer adjustments included; mean %, highest %, gcells at capacity")
        print(f"{'region':14s}" + "".join(f"{name:>27s}" for name in ROUTING_LAYERS))
        lines = [("core", core_congestion)]
        for row in rows:
            lines += [(f"lane {row['lane']} strip", row["strip_congestion"]),
                      (f"lane {row['lane']} box", row["box_congestion"])]
        for label, figures in lines:
            line = f"{label:14s}" + "".join(
                f"{figures[name][0]:8.1f}{figures[name][1]:6.0f}{figures[name][2]:7d}/{figures[name][3]:<6d}"
                for name in ROUTING_LAYERS)
            print(line.rstrip())

    if args.output:
        fields = ["lane", "named_cells", "cells", "area_um2", "box", "box_lane_density", "box_density",
                  "strip", "strip_density", "lane_share_in_strip", "strip_share_of_lane"]
        if routed:
            for region in ("strip", "box"):
                fields += [f"{region}_{name}_{figure}" for name in ROUTING_LAYERS
                           for figure in ("mean_pct", "max_pct", "full")]
        with open(args.output, "w", newline="") as stream:
            stream.write(f"# Generated by scripts/lane_density.py from {args.place}"
                         + (f" and {args.route}" if routed else "") + "\n")
            writer = csv.DictWriter(stream, fieldnames=fields)
            writer.writeheader()
            for row in rows:
                out = {key: row[key] for key in fields if key in row}
                out["box"], out["strip"] = box_text(row["box"]), box_text(row["strip"])
                for key in ("area_um2",):
                    out[key] = f"{row[key]:.0f}"
                for key in ("box_lane_density", "box_density", "strip_density", "lane_share_in_strip",
                            "strip_share_of_lane"):
                    out[key] = f"{row[key]:.4f}"
                if routed:
                    for region in ("strip", "box"):
                        for name in ROUTING_LAYERS:
                            mean, highest, full, _ = row[f"{region}_congestion"][name]
                            out[f"{region}_{name}_mean_pct"] = f"{mean:.1f}"
                            out[f"{region}_{name}_max_pct"] = f"{highest:.0f}"
                            out[f"{region}_{name}_full"] = full
                writer.writerow(out)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place", type=Path, default=RESULTS / "3_place.odb", help="placed database")
    parser.add_argument("--route", default=str(RESULTS / "5_1_grt.odb"),
                        help="globally routed database; an empty name leaves out the congestion")
    parser.add_argument("--output", type=Path, help="CSV of the figures of each lane")
    args = parser.parse_args()
    try:
        status = measure(args)
    except (CannotRun, OSError) as error:
        print(f"lane density: cannot run: {error}")
        status = 2
    # openroad -python turns every SystemExit into a traceback and status 1
    sys.stdout.flush()
    os._exit(status)


if __name__ == "__main__":
    main()
