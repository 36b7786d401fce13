"""Sizes a level's outline from its synthesized netlist.

Usage: floorplan.py LEVEL RESULTS. Reads the settings from the environment that
make exports, and writes RESULTS/outline.tcl for the floorplan stage.
"""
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
    if level == "t1d_lane":
        rows = int(os.environ["CORE_ROWS"])
        core_height = rows * ROW_HEIGHT
        core_width = snap(core_area / core_height, SITE_WIDTH)
    else:
        # a 3:2 die, with the lanes stacked in it at one x
        ratio = 1.5
        die_width = ((core_area + 2 * margin * (core_area / 1.5) ** 0.5) * ratio) ** 0.5
        core_width = snap(die_width - 2 * margin, SITE_WIDTH)
        rows = int((die_width / ratio - 2 * margin) / ROW_HEIGHT)
        core_height = rows * ROW_HEIGHT
    # rows start on the vertical tracks and on a whole row from the die's edge
    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    die = (0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3))
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))

    with open(f"{results}/outline.tcl", "w") as out:
        out.write("# written by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"# cells {cell_area:.0f} um2 with scan twins, macros {macro_area:.0f} um2, "
                  f"utilization {utilization}\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
    print(f"{level}: cells {cell_area:.0f} um2 (scan twins), macros {macro_area:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um, die {die[2]} x {die[3]} um")


if __name__ == "__main__":
    main()
