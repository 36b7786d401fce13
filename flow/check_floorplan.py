#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF [--bad-pin PIN]

Reads the LEF files named by TECH_LEF, CELL_LEF and MACRO_LEF, flow/settings.mk and
the level's limits. Exits 1 with one line per miss. With --bad-pin, moves that pin to
the opposite edge of a copy of the DEF, checks the copy, and exits 0 only if the
check finds the miss.
"""
import argparse
import os
import re
import sys
import tomllib

UTILIZATION_TOLERANCE = 0.07
# The lane's outline is kept from RTL freeze, so its starting utilization is held to
# the target within this, and its placed utilization to the starting one within the above.
START_TOLERANCE = 0.01
TARGETS = {
    "t1d_lane": {
        "west": ["in_*", "bist_*", "ctl_*", "clk_core", "rst_core_n", "scan_*", "test_mode"],
        "east": ["out_*"],
        "macros": ["u_cw0", "u_cw1", "u_state", "u_mag"],
        "chains": {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core"},
        "routing": "LANE_ROUTING",
        "halo": "LANE_MACRO_HALO",
    },
    "t1d_array": {
        "west": ["cs_*", "ahb_*", "clk_core", "clk_ahb", "rst_core_n", "rst_ahb_n", "scan_*", "test_mode"],
        "east": ["coef_*"],
        "macros": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
        "chains": {16: "clk_core", 17: "clk_core", 18: "clk_core", 19: "clk_core", 20: "clk_ahb"},
        "routing": "ARRAY_ROUTING",
        "halo": "ARRAY_MACRO_HALO",
    },
}
SCAN_DATA = "SCD"
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(\w+)\s*:?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                pins[macro] = {}
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found and macro:
                pin = found.group(1)
            found = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if found and macro:
                pins[macro][pin] = found.group(1)
    return sizes, pins


class Def:
    def __init__(self, text):
        self.text = text
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.units for v in box]
        self.rows = [(float(x) / self.units, float(y) / self.units, int(nx), float(sx) / self.units)
                     for x, y, nx, sx in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"\n\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", self.section("COMPONENTS")):
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        for block in self.section("PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
            if placed and not special:
                self.pins[name] = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units)
        self.nets = {}
        for block in self.section("NETS").split("\n    - ")[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])

    def section(self, name):
        found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", self.text, re.S)
        return found.group(1) if found else ""


def unescape(name):
    return name.replace("\\", "")


def side(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check(level, layout, settings, sizes, lef_pins, limits, lane_used=None, lane_straps=None, start=None):
    misses = []
    target = TARGETS[level]
    die = layout.die

    # utilization of cells and macros over the core
    if not layout.rows:
        return ["no rows in the DEF"]
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[0] + r[2] * r[3] for r in layout.rows), max(r[1] for r in layout.rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in layout.components.values():
        if master == "t1d_lane" and lane_used is not None:
            used += lane_used
        elif master in sizes and "_fill_" not in master:
            used += sizes[master][0] * sizes[master][1]
    wanted = float(settings[f"{level.split('_')[1].upper()}_UTILIZATION"])
    utilization = used / core_area
    print(f"check_floorplan: utilization of cells and macros over the core {utilization:.1%}")
    if start is None:
        if abs(utilization - wanted) > UTILIZATION_TOLERANCE:
            misses.append(f"utilization {utilization:.1%} is not within {UTILIZATION_TOLERANCE:.0%} of {wanted:.0%}")
    else:
        print(f"check_floorplan: starting utilization {start:.1%}")
        if abs(start - wanted) > START_TOLERANCE:
            misses.append(f"starting utilization {start:.1%} is not within {START_TOLERANCE:.0%} of {wanted:.0%}")
        if not start <= utilization <= start + UTILIZATION_TOLERANCE:
            misses.append(f"utilization {utilization:.1%} is not within {UTILIZATION_TOLERANCE:.0%} above the starting {start:.1%}")

    # pins on their edges
    for name, (x, y) in layout.pins.items():
        clean = unescape(name)
        for edge in ("west", "east"):
            if any(wildcard(p, clean.split("[")[0]) or wildcard(p, clean) for p in target[edge]):
                found = side(die, x, y)
                if found != edge:
                    misses.append(f"pin {clean} is on the {found} edge, not the {edge}")
    if "clk_core" in layout.pins:
        x, y = layout.pins["clk_core"]
        middle = (die[1] + die[3]) / 2
        if abs(y - middle) > 0.05 * (die[3] - die[1]):
            misses.append(f"clk_core is at y {y:.1f}, not at the middle of the west edge ({middle:.1f})")

    # macros: orientation, order, halo
    macros = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("RM_IHPSG13") or master == "t1d_lane":
            macros[unescape(name)] = (master, x, y, orient)
    placed = []
    for unit in target["macros"]:
        found = [n for n in macros if re.search(rf"(^|/){unit}(/|$)", n)]
        if len(found) != 1:
            misses.append(f"{len(found)} macros found for {unit}")
            continue
        master, x, y, orient = macros[found[0]]
        if orient != "N":
            misses.append(f"{found[0]} is placed {orient}, not R0 (N)")
        placed.append((unit, master, x, y))
    halo = float(settings[target["halo"]])
    if len(placed) == 4:
        inside = set()
        for unit, master, x, y in placed:
            width, height = sizes[master]
            for name, (cell, cx, cy, _) in layout.components.items():
                if cell in sizes and not cell.startswith("RM_IHPSG13") and cell != "t1d_lane" and "fill" not in cell:
                    cw, ch = sizes[cell]
                    if cx + cw > x - halo + 0.01 and cx < x + width + halo - 0.01 and \
                            cy + ch > y - halo + 0.01 and cy < y + height + halo - 0.01:
                        inside.add(name)
        if inside:
            misses.append(f"{len(inside)} cells lie within the {halo} um halo of a macro, such as {sorted(inside)[0]}")
    if level == "t1d_lane" and len(placed) == 4:
        if [p[0] for p in sorted(placed, key=lambda p: p[2])] != target["macros"]:
            misses.append("the SRAMs are not in the order " + ", ".join(target["macros"]) + " from west to east")
        for unit, master, x, y in placed:
            top = y + sizes[master][1]
            if abs(top - core[3]) > 3.78:
                misses.append(f"{unit} is not along the north edge of the core (top at {top:.1f}, core at {core[3]:.1f})")
    if level == "t1d_array" and len(placed) == 4:
        xs = {round(p[2], 3) for p in placed}
        if len(xs) != 1:
            misses.append(f"the lanes stand at different x: {sorted(xs)}")
        stacked = sorted(placed, key=lambda p: -p[3])
        if [p[0] for p in stacked] != target["macros"]:
            misses.append("the lanes are not stacked " + ", ".join(target["macros"]) + " from north to south")
        channel_limit = float(settings["ARRAY_CHANNEL_MAX"])
        for upper, lower in zip(stacked, stacked[1:]):
            gap = upper[3] - (lower[3] + sizes[lower[1]][1])
            if gap < 0 or gap > channel_limit:
                misses.append(f"the channel between {upper[0]} and {lower[0]} is {gap:.1f} um, outside 0 to {channel_limit} um")

    # a top TopMetal2 strap is centred over each lane TopMetal1 supply strap, at least as wide
    if level == "t1d_array" and lane_straps is not None and len(placed) == 4:
        drawn = set()
        for net in ("VDD", "VSS"):
            found = re.search(rf"\n    - {net} (.*?);\n", layout.section("SPECIALNETS") + "\n", re.S)
            for width, x1, y1, x2, y2 in re.findall(
                    r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+)", found.group(1) if found else ""):
                if x2 in ("*", x1) and y2 not in ("*", y1):
                    half = int(width) / 2
                    drawn.add((net, round((int(x1) - half) / layout.units, 3), round((int(x1) + half) / layout.units, 3)))
        x0 = min(p[2] for p in placed)
        missing = [(net, a + x0) for net, a, b in lane_straps
                   if not any(n == net and abs((left + right) - (a + b + 2 * x0)) < 0.01 and right - left >= b - a - 0.001
                              for n, left, right in drawn)]
        if missing:
            misses.append(f"{len(missing)} lane supply straps have no TopMetal2 strap over them, such as {missing[0][0]} at x {missing[0][1]:.2f}")

    # the supply sources of the sign-off configuration lie on the taps
    if level == "t1d_array":
        config = tomllib.load(open("signoff/t1d_array_common.toml", "rb"))
        taps = {}
        for net in ("VDD", "VSS"):
            found = re.search(rf"\n    - {net} .*?;\n", layout.section("PINS") + "\n", re.S)
            boxes = []
            if found:
                for layer, x1, y1, x2, y2, px, py in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)",
                        found.group(0)):
                    u = layout.units
                    boxes.append((layer, (int(px) + int(x1)) / u, (int(py) + int(y1)) / u,
                                  (int(px) + int(x2)) / u, (int(py) + int(y2)) / u))
            taps[net] = boxes
            sources = config.get("power", {}).get("sources", {}).get(net, [])
            if len(boxes) != 6 or any(b[0] != "TopMetal2" for b in boxes):
                misses.append(f"{net} has {len(boxes)} pins, not six taps on TopMetal2")
            for layer, x, y in sources:
                if not any(layer == b[0] and b[1] <= x <= b[3] and b[2] <= y <= b[4] for b in boxes):
                    misses.append(f"the {net} source at ({x}, {y}) on {layer} lies on no tap of the layout")

    # scan chains, followed through buffers from scan_in to scan_out
    loads = {}
    drivers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            inst = unescape(inst)
            if inst == "PIN":
                continue
            master = layout.components.get(inst, layout.components.get(inst.replace("/", "\\/"), ("",)))[0]
            direction = lef_pins.get(master, {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin, master))
    port_net = {}
    output_nets = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[unescape(pin)] = net
            else:
                output_nets[(unescape(inst), pin)] = net
    for chain in target["chains"]:
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        seen = set()
        while net is not None and net != end and net not in seen:
            seen.add(net)
            # the next scan flop or the port, searched through buffers on the way
            frontier, found, reached = [net], [], False
            visited = {net}
            while frontier and not found and not reached:
                following = []
                for current in frontier:
                    if current == end:
                        reached = True
                    for inst, pin, master in loads.get(current, []):
                        if pin == SCAN_DATA:
                            found.append(inst)
                        elif BUFFERS.fullmatch(master):
                            buffered = output_nets.get((inst, "Y" if "_inv_" in master else "X"))
                            if buffered and buffered not in visited:
                                visited.add(buffered)
                                following.append(buffered)
                frontier = following
            if reached:
                net = end
                break
            if len(found) != 1:
                if len(found) > 1:
                    misses.append(f"chain {chain} forks after net {net}")
                break
            length += 1
            net = output_nets.get((found[0], "Q"))
        if end is None or net != end or length == 0:
            misses.append(f"scan chain {chain} is not stitched from scan_in[{chain}] to scan_out[{chain}]")
    # routing layers
    top_layer = settings[target["routing"]].split("-")[-1]
    if top_layer != limits["routing"]["top_layer"]:
        misses.append(f"the flow routes up to {top_layer}, the limits allow {limits['routing']['top_layer']}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("layout")
    parser.add_argument("--bad-pin")
    parser.add_argument("--start", help="the starting utilization that the floorplan stage wrote")
    parser.add_argument("--bad-start", action="store_true", help="raise the starting utilization by 2% and expect a miss")
    parser.add_argument("--lane-def", help="the placed lane, whose cells and SRAMs count in the array's utilization")
    parser.add_argument("--lane-lef", help="the lane's abstract, whose supply straps the array's straps lie over")
    args = parser.parse_args()

    settings = read_settings("flow/settings.mk")
    limits = tomllib.load(open(f"signoff/{args.level}.limits.toml", "rb"))
    lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ.get("MACRO_LEF", "").split()
    sizes, lef_pins = read_lef(lefs)
    text = open(args.layout).read()
    lane_used = None
    lane_straps = None
    if args.level == "t1d_array":
        if not args.lane_def or not args.lane_lef:
            sys.exit("check_floorplan: the array needs --lane-def and --lane-lef")
        lane = Def(open(args.lane_def).read())
        lane_used = sum(sizes[m][0] * sizes[m][1] for m, *_ in lane.components.values()
                        if m in sizes and "_fill_" not in m)
        lane_straps = []
        lef_text = open(args.lane_lef).read()
        for net in ("VDD", "VSS"):
            block = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}", lef_text, re.S).group(1)
            for x1, y1, x2, y2 in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block):
                if float(y2) - float(y1) > 100:
                    lane_straps.append((net, float(x1), float(x2)))
        lane_straps = sorted(set(lane_straps))

    start = None
    if args.start:
        start = float(open(args.start).read().split()[0])

    if args.bad_start:
        misses = check(args.level, Def(text), settings, sizes, lef_pins, limits, lane_used, lane_straps, start + 0.02)
        for miss in misses:
            print(f"check_floorplan (starting utilization raised): {miss}")
        if not any("starting utilization" in miss for miss in misses):
            sys.exit("check_floorplan: the raised starting utilization was not found out")
        print("check_floorplan: the raised starting utilization was found out, as it should be")
        return

    if args.bad_pin:
        layout = Def(text)
        x, y = layout.pins[args.bad_pin]
        mirrored = layout.die[2] - x
        pattern = re.compile(rf"(\n    - {re.escape(args.bad_pin)} .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )(\w+)", re.S)
        flipped = {"E": "W", "W": "E", "N": "S", "S": "N"}
        text, count = pattern.subn(lambda m: m.group(1) + str(round(mirrored * layout.units)) + m.group(3)
                                   + flipped.get(m.group(4), m.group(4)), text, count=1)
        if count != 1:
            sys.exit(f"check_floorplan: pin {args.bad_pin} not found to move")
        misses = check(args.level, Def(text), settings, sizes, lef_pins, limits, lane_used, lane_straps, start)
        for miss in misses:
            print(f"check_floorplan (moved {args.bad_pin}): {miss}")
        if not any(args.bad_pin in miss for miss in misses):
            sys.exit("check_floorplan: the moved pin was not found out")
        print("check_floorplan: the moved pin was found out, as it should be")
        return

    misses = check(args.level, Def(text), settings, sizes, lef_pins, limits, lane_used, lane_straps, start)
    for miss in misses:
        print(f"check_floorplan: {miss}")
    if misses:
        sys.exit(1)
    print(f"check_floorplan: {args.level} meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
