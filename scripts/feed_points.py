"""IR-drop feed points of marfik_cpi for signoff's [power] table.

The chip's TopMetal2 straps continue the block's own at its west and east edges,
so each supply strap is fed at both of its ends. Run as
'openroad -python scripts/feed_points.py FLOORPLAN.odb' and paste the lines.
"""
import sys

import odb


def strap_ends(block, name):
    dbu = block.getDbUnitsPerMicron()
    points = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal2":
                continue
            if box.getDX() < box.getDY():
                sys.exit(f"feed_points: upright TopMetal2 strap on {name}")
            y = (box.yMin() + box.yMax()) / 2 / dbu
            half = box.getDY() / 2 / dbu
            points.append((box.xMin() / dbu + half, y))
            points.append((box.xMax() / dbu - half, y))
    if not points:
        sys.exit(f"feed_points: no TopMetal2 strap on {name}")
    return sorted(points, key=lambda point: (point[1], point[0]))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for net in ("VDD", "VSS"):
    points = ", ".join(f'["TopMetal2", {x:.2f}, {y:.2f}]' for x, y in strap_ends(block, net))
    print(f"sources.{net} = [{points}]")
