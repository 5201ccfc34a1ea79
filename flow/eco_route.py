# Detailed routing of the ECO's touched nets, with every other net held

import os
import re
import sys

import odb
import openroad

env = os.environ
tech = openroad.Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEF"].split() + env["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(env["MARFIK_ROUTE_DEF"])
block = design.getBlock()

# Patches (the router's min-area rectangles) are not shapes of the path
# iterator: each follows a point, on the layer that the wire is on there.
def patches(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python binding: the four offsets follow the
            # opcode in the wire's own data
            start = decoder.getJunctionId()
            offsets = [wire.getData(start + index) for index in range(4)]
            found.append((layer, point[0] + offsets[0], point[1] + offsets[1],
                          point[0] + offsets[2], point[1] + offsets[3]))


with open(env["MARFIK_ROUTE_NETS"]) as file:
    touched = set(file.read().split())
with open(env["MARFIK_ROUTE_INSTS"]) as file:
    changed_insts = file.read().split()

# Nets with wires on Metal1 to Metal2 over a new or resized cell, or within
# three Metal2 tracks of it, are routed again as well: held, they cover the
# access points of its pins. Without them, a trial on run G10's block left 71
# Metal2 shorts and spacing misses that the router could not clear.
margin = 3 * 480
areas = []
for name in changed_insts:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco_route: changed cell {name} not in the design")
    box = inst.getBBox()
    areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
low_layers = {"Metal1", "Metal2"}


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


# areas by bins of 10 um
bin_size = 10000
bins = {}
for area in areas:
    for column in range(area[0] // bin_size, area[2] // bin_size + 1):
        for row in range(area[1] // bin_size, area[3] // bin_size + 1):
            bins.setdefault((column, row), []).append(area)


def near_change(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() not in low_layers:
                    continue
            elif shape.getTechLayer().getName() not in low_layers:
                continue
            if in_area((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())):
                return True
    return any(layer.getName() in low_layers and in_area(box) for layer, *box in patches(wire))


def in_area(box):
    for column in range(box[0] // bin_size, box[2] // bin_size + 1):
        for row in range(box[1] // bin_size, box[3] // bin_size + 1):
            if any(overlaps(box, area) for area in bins.get((column, row), ())):
                return True
    return False


neighbours = set()
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    if net.getSigType() == "CLOCK":
        continue
    if near_change(net.getWire()):
        neighbours.add(net.getName())
        odb.dbWire_destroy(net.getWire())
routed = touched | neighbours
with open(env["MARFIK_ROUTE_WIRES"] + ".neighbours", "w") as out:
    out.write("\n".join(sorted(neighbours)) + "\n")
print(f"eco_route: {len(touched)} touched nets and {len(neighbours)} neighbours around "
      f"{len(changed_insts)} changed cells")

# The detailed router rips up and reroutes every regular net in its windows,
# whatever the wire type, so each untouched net is held as special wiring of
# the same shapes. The router routes around special wiring and never moves it.
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    for layer, *box in patches(wire):
        odb.dbSBox_create(swire, layer, *box, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: held {held} nets as {shapes} special shapes, routing {len(routed)} nets")

missing = [name for name in touched if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: touched nets not in the design: {' '.join(sorted(missing)[:10])}")

# guides of the routed nets, from the global route of the whole block
guides = env["MARFIK_ROUTE_WIRES"] + ".guide"
with open(env["MARFIK_ROUTE_GUIDES"]) as source, open(guides, "w") as out:
    keep = False
    for line in source:
        text = line.strip()
        if text not in ("(", ")") and not text[:1].isdigit() and not text[:1] == "-":
            keep = text in routed
        if keep:
            out.write(line)

design.evalTclString(f"set_thread_count {env['NUM_CORES']}")
design.evalTclString(f"read_guides {guides}")
# A block read from DEF has no routing layer limits, so the router would take TopMetal1 over the grid
design.evalTclString(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
design.evalTclString(f"detailed_route -droute_end_iter {env['MARFIK_ROUTE_ITERATIONS']} -verbose 1 "
                     f"-output_drc {env['MARFIK_DRC_REPORT']}")

# Nets named in violations that are left go back to the ECO session, which
# routes them again as well.
with open(env["MARFIK_DRC_REPORT"]) as file:
    report = file.read()
violations = report.count("violation type")
if violations:
    named = set(re.findall(r"net:(\S+)", report))
    # a miss against a cell's pin or obstruction names the cell: its nets go too
    for name in set(re.findall(r"inst:(\S+)", report)):
        inst = block.findInst(name.replace("\\", ""))
        inst = inst or block.findInst(name)
        if inst is None:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                named.add(net.getName())
    named -= routed
    with open(env["MARFIK_ROUTE_WIRES"] + ".more", "w") as out:
        out.write("\n".join(sorted(named)) + "\n")
    print(f"eco_route: {violations} violations left, {len(named)} more nets named in them")
    sys.exit(3)

# Wires of the routed nets, one decoder step a line, for the ECO session to
# encode again on its own database.
names = {
    odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction",
    odb.dbWireDecoder.SHORT: "short", odb.dbWireDecoder.VWIRE: "vwire",
    odb.dbWireDecoder.POINT: "point", odb.dbWireDecoder.POINT_EXT: "point_ext",
    odb.dbWireDecoder.VIA: "via", odb.dbWireDecoder.TECH_VIA: "tech_via",
    odb.dbWireDecoder.RECT: "rect", odb.dbWireDecoder.ITERM: "iterm",
    odb.dbWireDecoder.BTERM: "bterm", odb.dbWireDecoder.RULE: "rule",
}
unrouted = []
with open(env["MARFIK_ROUTE_WIRES"], "w") as out:
    for name in sorted(routed):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(name)
            continue
        out.write(f"net {name}\n")
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            kind = names[opcode]
            if kind == "path":
                fields = [decoder.getLayer().getName(), decoder.getWireType()]
            elif kind in ("junction", "short", "vwire"):
                fields = [decoder.getJunctionValue(), decoder.getWireType()]
                if kind != "junction":
                    fields.insert(1, decoder.getLayer().getName())
            elif kind == "point":
                fields = [decoder.getJunctionId(), *decoder.getPoint()]
            elif kind == "point_ext":
                fields = [decoder.getJunctionId(), *decoder.getPoint_ext()]
            elif kind == "via":
                fields = [decoder.getJunctionId(), decoder.getVia().getName()]
            elif kind == "tech_via":
                fields = [decoder.getJunctionId(), decoder.getTechVia().getName()]
            elif kind == "rect":
                start = decoder.getJunctionId()
                fields = [wire.getData(start + offset) for offset in range(4)]
            elif kind == "iterm":
                iterm = decoder.getITerm()
                fields = [iterm.getInst().getName(), iterm.getMTerm().getName()]
            elif kind == "bterm":
                fields = [decoder.getBTerm().getName()]
            else:
                rule = decoder.getRule()
                fields = [rule.getNonDefaultRule().getName(), rule.getLayer().getName()]
            out.write(" ".join([kind] + [str(field) for field in fields]) + "\n")
        out.write("end\n")
if unrouted:
    sys.exit(f"eco_route: {len(unrouted)} touched nets left without wires: {' '.join(unrouted[:10])}")
