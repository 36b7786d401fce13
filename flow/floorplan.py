"""Sizes a level's outline from its synthesized netlist.

Usage: floorplan.py LEVEL RESULTS. Reads the settings from the environment that
make exports, and writes RESULTS/outline.tcl for the floorplan stage.
"""
import math
import os
import re
import sys

from unit_cells import read_areas, read_modules, totals

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def leaf_masters(module, modules, found):
    for master, _ in modules.get(module, []):
        if master in modules:
            leaf_masters(master, modules, found)
        else:
            found[master] = found.get(master, 0) + 1
    return found


def cell_area_under(top, unit, modules, areas):
    area = 0.0
    for master, name in modules[top]:
        if name == unit and master in modules:
            for leaf, count in leaf_masters(master, modules, {}).items():
                area += count * areas.get(SCAN_TWINS.get(leaf, leaf), 0.0)
    return area


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    level, results = sys.argv[1], sys.argv[2]
    libraries = os.environ["CELL_LIB_slow"].split()
    areas = read_areas(libraries)
    modules = read_modules(f"{results}/synth/synth.v")
    sizes = macro_sizes(os.environ["MACRO_LEF"].split())
    masters = leaf_masters(level, modules, {})

    cell_area = 0.0
    macro_area = 0.0
    for master, count in masters.items():
        if master in sizes:
            width, height = sizes[master]
            macro_area += count * width * height
        else:
            cell_area += count * areas.get(SCAN_TWINS.get(master, master), 0.0)
    utilization = float(os.environ["UTILIZATION"])
    core_area = (cell_area + macro_area) / utilization

    margin = float(os.environ["CORE_MARGIN"])
    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    extra = []
    if level == "t1d_lane":
        # The strip's height is chosen so that four strips stacked with their
        # channels, beside the array's columns, make a 3:2 die.
        sides = float(os.environ["ARRAY_SIDES"])
        stack = float(os.environ["ARRAY_STACK"])

        def array_ratio(rows):
            width = core_area / (rows * ROW_HEIGHT) + 2 * margin_x + sides
            height = 4 * (rows * ROW_HEIGHT + 2 * margin_y) + stack
            return width / height

        frozen = os.environ.get("FROZEN_CORE", "").split()
        if frozen:
            # the core sized at RTL freeze stays as later changes fill it
            core_width, rows = float(frozen[0]), int(frozen[1])
            core_height = rows * ROW_HEIGHT
            print(f"{level}: core {core_width:.2f} um by {rows} rows as sized at RTL freeze, "
                  f"{(cell_area + macro_area) / (core_width * core_height):.1%} of it in cells and SRAMs")
        else:
            rows = min(range(80, 240), key=lambda rows: abs(array_ratio(rows) - 1.5))
            core_height = rows * ROW_HEIGHT
            core_width = snap(core_area / core_height, SITE_WIDTH)
            print(f"{level}: {rows} rows make the array {array_ratio(rows):.2f}:1")
    else:
        # four lanes stacked at one x between a west and an east column, in a 3:2 die
        lane_width, lane_height = sizes["t1d_lane"]
        channel = float(os.environ["CHANNEL"])
        halo = float(os.environ["MACRO_HALO"])
        rows = math.ceil((4 * lane_height + 3 * channel) / ROW_HEIGHT)
        core_height = rows * ROW_HEIGHT
        east_area = cell_area_under(level, "u_gather", modules, areas)
        west_area = cell_area - east_area
        east_width = max(float(os.environ["EAST_COLUMN_MIN"]), east_area / utilization / core_height) + halo
        west_least = west_area / utilization / core_height + halo
        die_width = max(1.5 * (core_height + 2 * margin_y), 2 * margin_x + west_least + lane_width + east_width)
        core_width = snap(die_width - 2 * margin_x, SITE_WIDTH)
        west_width = snap(core_width - lane_width - east_width, SITE_WIDTH)
        lane_x = round(margin_x + west_width, 3)
        lane_top = margin_y + core_height - (core_height - 4 * lane_height - 3 * channel) / 2
        # lane pins on Metal3 stay on the top's Metal3 tracks
        lane_ys = [snap(lane_top - (i + 1) * lane_height - i * channel, 0.42) for i in range(4)]
        extra.append(f"set lane_x {lane_x}")
        extra.append(f"set lane_ys {{{' '.join(str(y) for y in lane_ys)}}}")
        extra.append(f"set west_column {west_width}")
        extra.append(f"set east_column {round(core_width - west_width - lane_width, 3)}")
        flat = (cell_area + macro_area) / (core_width * core_height)
        print(f"{level}: west column {west_width:.1f} um, east column {core_width - west_width - lane_width:.1f} um, "
              f"top cells and lane outlines over the core {flat:.1%}")
    die = (0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3))
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))

    if level == "t1d_lane":
        with open(f"{results}/starting_utilization.txt", "w") as out:
            out.write(f"{(cell_area + macro_area) / (core_width * core_height):.4f}\n")
    with open(f"{results}/outline.tcl", "w") as out:
        out.write("# written by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"# cells {cell_area:.0f} um2 with scan twins, macros {macro_area:.0f} um2, "
                  f"utilization {utilization}\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        for line in extra:
            out.write(line + "\n")
    print(f"{level}: cells {cell_area:.0f} um2 (scan twins), macros {macro_area:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um, die {die[2]} x {die[3]} um")


if __name__ == "__main__":
    main()
