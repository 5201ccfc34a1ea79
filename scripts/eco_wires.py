"""Nets whose wires the ECO stage changed, against the nets that it touched."""

import argparse
import sys

import odb


def shapes(net):
    found = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    found.append((via.getName(), *shape.getViaXY()))
                else:
                    found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax()))
        # patches, which the path iterator leaves out; getRect has no Python
        # binding, so the offsets are read from the wire's data
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer, point = "", None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.PATH:
                layer = decoder.getLayer().getName()
            elif opcode == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                layer = ""
            elif opcode == odb.dbWireDecoder.RECT:
                start = decoder.getJunctionId()
                offsets = [wire.getData(start + index) for index in range(4)]
                found.append(("patch", layer, point[0] + offsets[0], point[1] + offsets[1],
                              point[0] + offsets[2], point[1] + offsets[3]))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found.append(("special", via.getName(), *box.getViaXY()))
            else:
                found.append(("special", box.getTechLayer().getName(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax()))
    return sorted(found)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


# One untouched net's wire, drawn again one Metal2 track to the right.
def reroute(block, name):
    net = block.findNet(name)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(("point", decoder.getJunctionId(), *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("via", decoder.getJunctionId(), decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(("via", decoder.getJunctionId(), decoder.getVia()))
    odb.dbWire_destroy(net.getWire())

    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    ids = {}
    for step in steps:
        if step[0] == "path":
            encoder.newPath(step[1], step[2])
        elif step[0] == "junction":
            encoder.newPath(ids[step[1]], step[2])
        elif step[0] == "point":
            ids[step[1]] = encoder.addPoint(step[2] + 480, step[3])
        elif isinstance(step[2], odb.dbTechVia):
            ids[step[1]] = encoder.addTechVia(step[2])
        else:
            ids[step[1]] = encoder.addVia(step[2])
    encoder.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="routed database that the stage starts from")
    parser.add_argument("--after", required=True, help="the stage's result")
    parser.add_argument("--touched", required=True, help="the stage's list of nets that it routed again")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spoil", action="store_true",
                        help="move one untouched net's wire in the result first; must fail")
    args = parser.parse_args()

    with open(args.touched) as file:
        touched = set(file.read().split())
    _, before = load(args.before)
    _, after = load(args.after)

    if args.spoil:
        for net in sorted(after.getNets(), key=lambda net: net.getName()):
            if net.getName() not in touched and not net.isSpecial() and net.getWire() is not None:
                reroute(after, net.getName())
                print(f"spoiled: {net.getName()} moved one track")
                break

    names_before = {net.getName() for net in before.getNets()}
    names_after = {net.getName() for net in after.getNets()}
    changed = set()
    for name in names_before | names_after:
        net_before = before.findNet(name)
        net_after = after.findNet(name)
        if net_before is None or net_after is None or shapes(net_before) != shapes(net_after):
            changed.add(name)

    untouched_changed = sorted(changed - touched)
    touched_same = sorted(touched - changed)
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/eco_wires.py\n")
        out.write("net,touched,changed\n")
        for name in sorted(changed | touched):
            out.write(f"{name},{int(name in touched)},{int(name in changed)}\n")
    print(f"nets {len(names_after)}, touched {len(touched)}, changed {len(changed)}, "
          f"changed but not touched {len(untouched_changed)}, touched but unchanged {len(touched_same)}")
    for name in untouched_changed[:20]:
        print(f"changed but not touched: {name}")
    if untouched_changed or not names_after:
        sys.exit(1)


main()
