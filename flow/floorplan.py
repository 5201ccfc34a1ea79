"""Floorplan of marfik_cpi, drawn from the data flow; run as 'openroad -python flow/floorplan.py'."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.53
ASPECT = 2.0

# Die edge to core edge, room for the pins: whole sites (0.48) at the sides and
# whole rows (3.78) at top and bottom, so that the rows and the tracks laid from
# the die origin meet the cells' pins.
MARGIN_X_UM = 10.08
MARGIN_Y_UM = 7.56
ROW_UM = 3.78
SITE_UM = 0.48

# core height in whole groups of four rows, so that the die width 2h is whole sites
ROW_GROUP_UM = 4 * ROW_UM

# gap between the banks of a row, and the keep-out bands around every macro
BANK_GAP_UM = 20.0
HALO_PIN_EDGE_UM = 8.0
HALO_UM = 10.0

# lane logic depth along each bank's pin edge (about 4,000 cells at 70% density)
LANE_DEPTH_UM = 200.0

# north-east corner, east of the north bank row: APB, scan, clock and reset pins
CORNER_MIN_UM = 250.0

BANK = re.compile(r"^RM_IHPSG13_1P_256x48_")
WEIGHT = re.compile(r"^RM_IHPSG13_1P_256x64_")
PHASE = re.compile(r"^RM_IHPSG13_1P_64x64_")
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]")


def snap(value, step, up=False, nearest=False):
    count = value / step
    if nearest:
        count = round(count)
    else:
        count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 6)


def find_macros(block):
    banks = {}
    weight = phase = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = master.getName()
        if BANK.match(name):
            lane = LANE.search(inst.getName())
            if not lane:
                sys.exit(f"floorplan: bank {inst.getName()} has no lane number in its name")
            banks[int(lane.group(1))] = inst
        elif WEIGHT.match(name):
            weight = inst
        elif PHASE.match(name):
            phase = inst
        else:
            sys.exit(f"floorplan: unexpected macro {inst.getName()} ({name})")
    if not banks or weight is None or phase is None:
        sys.exit(f"floorplan: found {len(banks)} banks, weight {weight is not None}, phase {phase is not None}")
    if sorted(banks) != list(range(len(banks))) or len(banks) % 2:
        sys.exit(f"floorplan: bank lanes {sorted(banks)} do not fill two rows")
    return banks, weight, phase


def size_um(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def cell_area(block, dbu):
    """Standard-cell area without the buffers that the floorplan stage removes."""
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_buf_"):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return area


def outline(area_cells, area_macros, core_override):
    mx, my = MARGIN_X_UM, MARGIN_Y_UM
    if core_override:
        height = core_override[1]
    else:
        # (2(c + 2my) - 2mx) c = core area, for a core of height c
        core = (area_cells + area_macros) / UTILIZATION
        b = 4 * my - 2 * mx
        height = (-b + math.sqrt(b * b + 8 * core)) / 4
    die_height = round(snap(height, ROW_GROUP_UM, nearest=True) + 2 * my, 6)
    die_width = round(ASPECT * die_height, 6)
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [mx, my, round(die_width - mx, 6), round(die_height - my, 6)],
    }


def plan(block, core_override):
    dbu = block.getDbUnitsPerMicron()
    banks, weight, phase = find_macros(block)
    macros = list(banks.values()) + [weight, phase]
    area_macros = sum(w * h for w, h in (size_um(inst, dbu) for inst in macros))
    area_cells = cell_area(block, dbu)
    shape = outline(area_cells, area_macros, core_override)
    x0, y0, x1, y1 = shape["core"]

    per_row = len(banks) // 2
    bank_width, bank_height = size_um(banks[0], dbu)
    row_end = x0 + per_row * bank_width + (per_row - 1) * BANK_GAP_UM
    if x1 - row_end < CORNER_MIN_UM:
        sys.exit(f"floorplan: {x1 - row_end:.0f} um east of the bank rows, {CORNER_MIN_UM:.0f} needed")

    placed = []

    # banks: lanes 0.. in the south row (pins north), the rest in the north row (pins south)
    for lane, inst in sorted(banks.items()):
        south = lane < per_row
        column = lane % per_row
        x = x0 + column * (bank_width + BANK_GAP_UM)
        y = y0 if south else y1 - bank_height
        placed.append({"name": inst.getName(), "role": f"bank{lane}", "lane": lane,
                       "x": x, "y": y, "width": bank_width, "height": bank_height,
                       "orientation": "MX" if south else "R0", "pins": "north" if south else "south"})

    # middle band between the two lane strips
    band_bottom = y0 + bank_height + LANE_DEPTH_UM
    band_top = y1 - bank_height - LANE_DEPTH_UM

    # Estimator in the east column: the weight SRAM on the north edge (pins south)
    # and the phase SRAM on the south edge (pins north). Both lie on the core edge
    # so that no logic is shut in behind them, since only Metal5 crosses a macro.
    weight_width, weight_height = size_um(weight, dbu)
    phase_width, phase_height = size_um(phase, dbu)
    placed.append({"name": weight.getName(), "role": "weight", "x": x1 - weight_width,
                   "y": y1 - weight_height, "width": weight_width, "height": weight_height,
                   "orientation": "R0", "pins": "south"})
    placed.append({"name": phase.getName(), "role": "phase", "x": x1 - phase_width,
                   "y": y0, "width": phase_width, "height": phase_height,
                   "orientation": "MX", "pins": "north"})
    column_west = x1 - max(weight_width, phase_width) - HALO_UM
    if column_west - row_end < 2 * HALO_UM + 100:
        sys.exit(f"floorplan: {column_west - row_end:.0f} um between the bank rows and the estimator SRAMs")

    # snap to rows and sites so that the rows beside every macro stay whole
    for macro in placed:
        macro["x"] = round(x0 + snap(macro["x"] - x0, SITE_UM), 6)
        macro["y"] = round(y0 + snap(macro["y"] - y0, ROW_UM), 6)

    # pin edges, in die coordinates; the north pins sit between the bank row and the weight SRAM
    band_middle = (band_bottom + band_top) / 2
    pins = {
        "west": {"pattern": "pilot_*", "low": band_middle - 60, "high": band_middle + 60},
        "east": {"pattern": "result_*", "low": band_middle - 150, "high": band_middle + 150},
        "north": {"pattern": "apb_* scan_* core_clk core_rst_n", "low": row_end + HALO_UM + 20,
                  "high": column_west - 20},
    }

    return {
        "die": shape["die"], "core": shape["core"],
        "utilization": UTILIZATION,
        "cell_area_um2": round(area_cells, 1), "macro_area_um2": round(area_macros, 1),
        "start_utilization": round((area_cells + area_macros) / ((x1 - x0) * (y1 - y0)), 4),
        "halo_um": HALO_UM, "halo_pin_edge_um": HALO_PIN_EDGE_UM,
        "band": [band_bottom, band_top],
        "macros": placed, "pins": pins,
    }


def halo_box(macro):
    """Keep-out rectangle of a macro: HALO_UM all round, HALO_PIN_EDGE_UM on its pin edge."""
    left = macro["x"] - HALO_UM
    right = macro["x"] + macro["width"] + HALO_UM
    bottom = macro["y"] - (HALO_PIN_EDGE_UM if macro["pins"] == "south" else HALO_UM)
    top = macro["y"] + macro["height"] + (HALO_PIN_EDGE_UM if macro["pins"] == "north" else HALO_UM)
    return [round(left, 3), round(bottom, 3), round(right, 3), round(top, 3)]


def write_tcl(result, path):
    lines = ["# macros, from flow/floorplan.py", "set block [ord::get_db_block]", ""]
    for macro in result["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} "
                     f"-location {{{macro['x']:.3f} {macro['y']:.3f}}} -orientation {macro['orientation']} -exact")
    lines += ["", "# keep-outs around every macro"]
    x0, y0, x1, y1 = result["core"]
    for macro in result["macros"]:
        left, bottom, right, top = halo_box(macro)
        box = [max(left, x0), max(bottom, y0), min(right, x1), min(top, y1)]
        lines.append("odb::dbBlockage_create $block " + " ".join(
            str(int(round(v * 1000))) for v in box))
    path.write_text("\n".join(lines) + "\n")


def write_pins(result, path):
    die = result["die"]
    lines = ["# pin sides, from flow/floorplan.py"]
    sides = {"west": "left", "east": "right", "north": "top"}
    for edge, spec in result["pins"].items():
        lines.append(f"set_io_pin_constraint -region {sides[edge]}:{spec['low']:.2f}-{spec['high']:.2f} "
                     f"-pin_names [get_ports {{{spec['pattern']}}}]")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="synthesized database (1_synth.odb)")
    parser.add_argument("out", help="folder for floorplan.mk, macros.tcl, pins.tcl and floorplan.json")
    parser.add_argument("--core-height", type=float, help="core height in um in place of the sizing")
    args = parser.parse_args()

    core = (None, args.core_height) if args.core_height else None
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    result = plan(database.getChip().getBlock(), core)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")
    die, core_area = result["die"], result["core"]
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core_area)}\n")
    write_tcl(result, out / "macros.tcl")
    write_pins(result, out / "pins.tcl")
    print(f"floorplan: die {die[2]:.1f} x {die[3]:.1f} um, cells {result['cell_area_um2']:.0f} um2, "
          f"macros {result['macro_area_um2']:.0f} um2, utilization {100 * result['start_utilization']:.1f}%")


if __name__ == "__main__":
    main()
