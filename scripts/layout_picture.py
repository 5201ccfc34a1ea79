"""PNG of a placed or routed database: SRAMs dark, standard cells coloured by unit, signal pins black."""

import argparse
import struct
import zlib

import odb

UNIT_COLOURS = {
    "g_lane[0]": (230, 25, 75),
    "g_lane[1]": (60, 180, 75),
    "g_lane[2]": (255, 200, 25),
    "g_lane[3]": (0, 130, 200),
    "g_lane[4]": (245, 130, 48),
    "g_lane[5]": (145, 30, 180),
    "u_ls": (70, 220, 220),
    "u_cordic": (240, 50, 230),
    "u_lane_tree": (170, 210, 40),
    "u_sequencer": (250, 170, 200),
    "u_pilot_in": (0, 128, 128),
    "u_writer": (190, 160, 255),
    "u_result_out": (170, 110, 40),
    "u_regs": (128, 0, 0),
    "u_apb_bridge": (0, 0, 128),
}
OTHER = (175, 175, 175)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    name = name.replace("\\", "")
    for unit, colour in UNIT_COLOURS.items():
        if name.startswith(unit + "."):
            return colour
    return OTHER


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = int(die.dy() * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour, grow=0):
        x0 = max(0, int((box.xMin() - grow - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() + grow - die.xMin()) * scale))
        y0 = max(0, int((box.yMin() - grow - die.yMin()) * scale))
        y1 = min(height - 1, int((box.yMax() + grow - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    # macros first, cells over them
    instances = list(block.getInsts())
    for instance in instances:
        if instance.getMaster().isBlock():
            fill(instance.getBBox(), MACRO)
    for instance in instances:
        master = instance.getMaster()
        if master.isBlock() or master.isFiller() or not instance.isPlaced():
            continue
        fill(instance.getBBox(), unit_colour(instance.getName()))

    # pins, drawn larger than life
    pin_size = int(2.0 / scale)
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                fill(box, (0, 0, 0), grow=pin_size)

    png(args.png, pixels, width, height)


main()
