"""Holds the placed marfik_cpi to its floorplan and scan targets; run as 'openroad -python'.

Seen to fail on bad input: --spoil turns the last lane's bank to R180 and moves
pilot_valid to the north edge in memory before checking. On the globally placed
four-lane database, which passed all 75 checks as it was, this reported five
failures (the bank not flat, not where planned, not fixed, and with 11 of its
152 supply pin shapes on the grid, and pilot_valid off the west edge) and
exited with 1.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
CORE_CHAINS = 7
APB_CHAIN = 7
SIGNAL_TOP = "Metal5"
SUPPLY_TOP = "TopMetal2"
SRAM_SUPPLIES = ("VDD!", "VDDARRAY!", "VSS!")
PIN_SIDES = [
    ("west", re.compile(r"^pilot_")),
    ("east", re.compile(r"^result_")),
    ("north", re.compile(r"^(apb_|scan_|core_clk$|core_rst_n$)")),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def um(value, dbu):
    return value / dbu


def flow_setting(config, name):
    match = re.search(rf"^export {name}\s*\??=\s*(.*)$", config, re.M)
    return match.group(1).strip() if match else None


def check_outline(report, block, plan, synth_block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    report.check(abs(width - 2 * height) < 0.01, "outline twice as wide as tall", f"{width:.2f} x {height:.2f} um")
    planned = [round(v * dbu) for v in plan["core"]]
    actual = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    report.check(planned == actual, "core as planned", f"{[um(v, dbu) for v in actual]}")

    # start: the synthesized cells without buffers, and the macros, over the core
    cells = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith("sg13g2_buf_"):
            cells += master.getWidth() * master.getHeight()
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    start = (cells + macros) / (core.dx() * core.dy())
    report.check(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the start near {100 * START_UTILIZATION:.0f}%", f"{100 * start:.1f}%")

    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    print(f"info  utilization now {100 * placed / (core.dx() * core.dy()):.1f}%")


def check_macros(report, block, plan):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    planned = {macro["name"]: macro for macro in plan["macros"]}
    banks = [macro for macro in plan["macros"] if macro["role"].startswith("bank")]
    report.check(len(macros) == len(planned) == len(banks) + 2 and len(banks) in (4, 6),
                 "a bank per lane, the weight and the phase SRAM", f"{len(macros)} in the database")

    boxes = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        boxes.append((name, box))
        macro = planned.get(name)
        if macro is None:
            report.check(False, f"{name} planned")
            continue
        orientation = inst.getOrient()
        report.check(orientation == macro["orientation"],
                     f"{name} lies flat with its pins to the {macro['pins']}", orientation)
        report.check(box.xMin() == round(macro["x"] * dbu) and box.yMin() == round(macro["y"] * dbu),
                     f"{name} where planned", f"({um(box.xMin(), dbu):.2f}, {um(box.yMin(), dbu):.2f})")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                     inst.getPlacementStatus())
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() \
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        on_grid = box.xMin() % 5 == 0 and box.yMin() % 5 == 0
        report.check(inside and on_grid, f"{name} inside the core on the manufacturing grid")

    # pin edges face the middle band
    middle = (core.yMin() + core.yMax()) / 2
    for name, box in boxes:
        macro = planned.get(name)
        if macro and macro["role"].startswith("bank"):
            south = box.yMax() < middle
            report.check((macro["lane"] < len(banks) // 2) == south and (macro["pins"] == "north") == south,
                         f"{name} in the {'south' if south else 'north'} row facing the middle")

    overlaps = [f"{name} and {other}" for i, (name, box) in enumerate(boxes) for other, other_box in boxes[i + 1:]
                if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()]
    report.check(not overlaps, "no two macros overlap", ", ".join(overlaps))


def check_keepouts(report, block, plan):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    blockages = [b.getBBox() for b in block.getBlockages()]
    halo = plan["halo_um"]
    pin_halo = plan["halo_pin_edge_um"]
    for macro in plan["macros"]:
        low = round((macro["y"] - (pin_halo if macro["pins"] == "south" else halo)) * dbu)
        high = round((macro["y"] + macro["height"] + (pin_halo if macro["pins"] == "north" else halo)) * dbu)
        box = (max(round((macro["x"] - halo) * dbu), core.xMin()), max(low, core.yMin()),
               min(round((macro["x"] + macro["width"] + halo) * dbu), core.xMax()), min(high, core.yMax()))
        covered = any(b.xMin() <= box[0] and b.yMin() <= box[1] and b.xMax() >= box[2] and b.yMax() >= box[3]
                      for b in blockages)
        report.check(covered, f"{macro['name']} keep-out of {halo:g} um ({pin_halo:g} on its pin edge)")

        inside = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            x, y = inst.getLocation()
            cx = x + inst.getMaster().getWidth() // 2
            cy = y + inst.getMaster().getHeight() // 2
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                inside += 1
        if legalized(block):
            report.check(inside == 0, f"no cell inside the keep-out of {macro['name']}", f"{inside} cells")
        else:
            print(f"info  {inside} cells of the global placement inside the keep-out of {macro['name']}")


def legalized(block):
    """Whether every cell stands on a row and a site, as after detailed placement."""
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if (x - core.xMin()) % site.getWidth() or (y - core.yMin()) % site.getHeight():
            return False
    return True


def check_pins(report, block, plan):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((side for side, pattern in PIN_SIDES if pattern.match(name)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if side is None or not boxes:
            report.check(False, f"pin {name} placed on its side", "no side or not placed")
            continue
        box = boxes[0]
        layers.add(box.getTechLayer().getName())
        found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
        spec = plan["pins"][side]
        along = (box.xMin() + box.xMax()) / 2 if side == "north" else (box.yMin() + box.yMax()) / 2
        in_range = spec["low"] * dbu <= along <= spec["high"] * dbu
        if not (found[side] and in_range):
            report.check(False, f"pin {name} on the {side} edge within {spec['low']:.0f}-{spec['high']:.0f} um",
                         f"at ({um(box.xMin(), dbu):.2f}, {um(box.yMin(), dbu):.2f})")
    report.check(True, "signal pins checked against their sides", f"layers {sorted(layers)}")

    supply = [box.getTechLayer().getName() for bterm in block.getBTerms()
              if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()]
    report.check(bool(supply) and set(supply) == {SUPPLY_TOP}, f"supply pins on {SUPPLY_TOP}",
                 f"{len(supply)} shapes on {sorted(set(supply))}")


def check_layers(report, block, config):
    tech = block.getDataBase().getTech()
    report.check(flow_setting(config, "MAX_ROUTING_LAYER") == SIGNAL_TOP, f"signals routed up to {SIGNAL_TOP}",
                 f"MAX_ROUTING_LAYER {flow_setting(config, 'MAX_ROUTING_LAYER')}")
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        iterator = odb.dbWireShapeItr()
        iterator.begin(net.getWire())
        shape = odb.dbShape()
        while iterator.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above += 1
    report.check(above == 0, f"no signal wire above {SIGNAL_TOP}", f"{above} shapes")


def check_sram_supplies(report, block):
    """Every Metal4 supply pin of every SRAM has a Via4 of its own net on it."""
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        outline = inst.getBBox()
        master = inst.getMaster()
        orientation = inst.getOrient()
        if orientation not in ("R0", "MX", "MY", "R180"):
            report.check(False, f"{inst.getName()} supply pins on the grid", f"not flat ({orientation})")
            continue
        flip_x = orientation in ("MY", "R180")
        flip_y = orientation in ("MX", "R180")

        def placed(x, y):
            return (outline.xMin() + (master.getWidth() - x if flip_x else x),
                    outline.yMin() + (master.getHeight() - y if flip_y else y))

        missing = 0
        total = 0
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name not in SRAM_SUPPLIES:
                continue
            net = iterm.getNet()
            cuts = []
            if net is not None:
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if box.isVia() and box.getTechVia() is not None:
                            bottom = box.getTechVia().getBottomLayer().getName()
                        elif box.isVia() and box.getBlockVia() is not None:
                            bottom = box.getBlockVia().getBottomLayer().getName()
                        else:
                            continue
                        if bottom == "Metal4":
                            cuts.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "Metal4":
                        continue
                    x0, y0 = placed(geometry.xMin(), geometry.yMin())
                    x1, y1 = placed(geometry.xMax(), geometry.yMax())
                    x0, x1 = sorted((x0, x1))
                    y0, y1 = sorted((y0, y1))
                    total += 1
                    if not any(c.xMin() < x1 and x0 < c.xMax() and c.yMin() < y1 and y0 < c.yMax() for c in cuts):
                        missing += 1
        report.check(total > 0 and missing == 0, f"{inst.getName()} supply pins on the grid",
                     f"{total - missing} of {total} Metal4 pin shapes with a via")


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"^sg13g2_(buf|inv)_\d+$", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"^sg13g2_s?lgcp_\d+$", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def buffered_loads(net):
    """Load pins of a net and of the buffers that the flow put on it."""
    loads = []
    pending = [net]
    for _ in range(4096):
        if not pending:
            break
        current = pending.pop()
        if current is None:
            continue
        for pin in current.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            if re.match(r"^sg13g2_buf_\d+$", inst.getMaster().getName()):
                pending.append(inst.findITerm("X").getNet())
            else:
                loads.append(pin)
        loads.extend(current.getBTerms())
    return loads


def next_in_chain(net):
    """The scan flip-flop whose SCD this net feeds, None at a chain's end, or "fork"."""
    scan = [pin.getInst() for pin in buffered_loads(net)
            if isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SCD"]
    if len(scan) > 1:
        return "fork"
    return scan[0] if scan else None


def reaches_port(net, port):
    return any(isinstance(pin, odb.dbBTerm) and pin.getName() == port for pin in buffered_loads(net))


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst for inst in block.getInsts() if re.match(r"^sg13g2_dfrbpq?_\d+$", inst.getMaster().getName())]
    report.check(not plain, "every flip-flop is a scan flip-flop", f"{len(plain)} plain, {len(flops)} scan")

    chained = set()
    lengths = []
    for index in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        members = []
        while net is not None:
            inst = next_in_chain(net)
            if inst in (None, "fork") or inst in chained:
                if inst == "fork":
                    report.check(False, f"chain {index} does not fork")
                break
            chained.add(inst)
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        if not members:
            report.check(False, f"chain {index} starts at scan_in[{index}]")
            continue
        tail = members[-1]
        ends = reaches_port(tail.findITerm("Q").getNet(), f"scan_out[{index}]")
        report.check(ends, f"chain {index} ends at scan_out[{index}]", f"after {len(members)} flip-flops")
        report.check(not tail.getName().endswith("u_first"), f"chain {index} does not end on a first stage",
                     tail.getName())
        wanted = "apb_pclk" if index == APB_CHAIN else "core_clk"
        clocks = {clock_source(inst.findITerm("CLK")) for inst in members}
        report.check(clocks == {wanted}, f"chain {index} holds only {wanted} flip-flops", f"{sorted(map(str, clocks))}")
        lengths.append(len(members))
    report.check(len(chained) == len(flops), "every scan flip-flop in a chain",
                 f"{len(chained)} of {len(flops)}, chain lengths {lengths}")


def spoil(block, plan):
    """Bad input for seeing the check fail: one bank turned, one pin moved."""
    last = max((m for m in plan["macros"] if m["role"].startswith("bank")), key=lambda m: m["lane"])
    bank = block.findInst(last["name"])
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R180")
    pin = block.findBTerm("pilot_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    die = block.getDieArea()
    width = box.xMax() - box.xMin()
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMax() // 2, die.yMax() - width, die.xMax() // 2 + width, die.yMax())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--plan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--synth", help="synthesized database, default 1_synth.odb beside --odb")
    parser.add_argument("--spoil", action="store_true", help="turn a bank and move a pin first")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    config = Path(args.config).read_text()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    synth_database = odb.dbDatabase.create()
    odb.read_db(synth_database, args.synth or str(Path(args.odb).with_name("1_synth.odb")))
    if args.spoil:
        spoil(block, plan)

    report = Report()
    check_outline(report, block, plan, synth_database.getChip().getBlock())
    check_macros(report, block, plan)
    check_keepouts(report, block, plan)
    check_pins(report, block, plan)
    check_layers(report, block, config)
    check_sram_supplies(report, block)
    check_scan(report, block)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
