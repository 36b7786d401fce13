"""Inside a lane the two straps only give current to the cells, so they carry the most where current enters them, over a channel or from a jumper, and the array run counts the lane's own current there, since it draws it at the ends of the lane's pins.
The lane strap takes its conductance share of the larger of that current and its column's load in the lane's own run, which holds if no current crosses between straps inside the lanes, and all of it near the ends of the overlap, before the cuts have shared it."""

import argparse
import csv
import hashlib
import json
import os
import re

from common import Failed, lef_layers, lef_supply_pins, need, place_box, run, signoff_run
from defread import Layout, route_items

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--itf", required=True, help="the kit's process file, for its sheet resistances")
parser.add_argument("--lane-lef", required=True)
parser.add_argument("--top", default="t1d_array")
parser.add_argument("--share", type=float, required=True, help="of the LEF's DC figure")
parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("LEVEL", "FACTOR"))
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--report", required=True)
args = parser.parse_args()

LOWER = "TopMetal1"
UPPER = "TopMetal2"
HEAD = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def lef_sheets(path):
    sheets = {}
    layer = None
    for line in open(need(path)):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and len(words) > 2 and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheets[layer] = float(words[2])
    return sheets


def itf_sheets(path):
    sheets = {}
    for line in open(need(path)):
        match = re.match(r"\s*CONDUCTOR\s+(\S+)\s*\{(.*)\}", line)
        if match:
            value = re.search(r"RPSQ\s*=\s*([0-9.eE+-]+)", match.group(2))
            if value:
                sheets[match.group(1)] = float(value.group(1))
    return sheets


def segments(path):
    with open(need(path)) as table:
        reader = csv.reader(table)
        head = next(reader, None)
        if head is None or head[:7] != HEAD:
            raise Failed(f"{path}: unknown columns {head}")
        for number, row in enumerate(reader, 2):
            try:
                yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                raise Failed(f"{path}: line {number} unread")


def vertical_wires(layout, net, layer):
    """(x, y1, y2, width) in um of a net's vertical wires on a layer."""
    found = []
    for item in route_items(layout.special[net]):
        if item[0] != "wire" or item[1] != layer:
            continue
        width = item[2] / layout.units
        for a, b in zip(item[4], item[4][1:]):
            if a[0] == b[0] and a[1] != b[1]:
                found.append((a[0] / layout.units, min(a[1], b[1]) / layout.units, max(a[1], b[1]) / layout.units, width))
    return found


def main(check):
    layers = lef_layers(args.tech_lef)
    if "dc" not in layers.get(LOWER, {}):
        raise Failed(f"{args.tech_lef}: {LOWER} has no DCCURRENTDENSITY")
    # sheet resistances from the kit's process file and from the LEF that the solver used
    sources = {"itf": itf_sheets(args.itf), "lef": lef_sheets(args.tech_lef)}
    for name, sheets in sources.items():
        for layer in (LOWER, UPPER):
            if layer not in sheets:
                raise Failed(f"no sheet resistance of {layer} in the {name} file")
        check.note(f"{name}: {LOWER} {sheets[LOWER]} ohm, {UPPER} {sheets[UPPER]} ohm a square")

    macros = lef_supply_pins([args.lane_lef])
    if len(macros) != 1:
        raise Failed(f"{args.lane_lef}: {len(macros)} macros, not one")
    master, (lane_width, lane_height, lane_pins) = next(iter(macros.items()))
    scales = {level: float(factor) for level, factor in args.scale}
    for level in scales:
        if level not in (args.top, master):
            raise Failed(f"a scale for {level}, which is not read")
    top_scale = scales.get(args.top, 1.0)
    lane_scale = scales.get(master, 1.0)
    check.figure("lane_strap_scale_top", top_scale)
    check.figure("lane_strap_scale_lane", lane_scale)

    top_folder = signoff_run(args.top, [f"ir/{net}.current.csv" for net in args.nets] + ["layout/final.def"], check)
    report = os.path.join(top_folder, "report.json")
    if os.path.isfile(report):
        read = json.load(open(report)).get("inputs", {}).get(f"build/{master}/views/{master}.lef")
        own = hashlib.sha256(open(args.lane_lef, "rb").read()).hexdigest()
        if read and read != own:
            check.note(f"{top_folder} read another abstract of {master} than {args.lane_lef}")
    lane_folder = signoff_run(master, [f"ir/{net}.current.csv" for net in args.nets], check)
    layout = Layout(os.path.join(top_folder, "layout/final.def"), sections=("COMPONENTS", "SPECIALNETS"))
    lanes = [(name, place, orient) for name, (kind, place, orient) in layout.components.items() if kind == master]
    if not lanes or any(place is None for _name, place, _orient in lanes):
        raise Failed(f"{layout.path}: no placed instance of {master}")
    check.figure("lane_strap_lanes", len(lanes))

    out = open(args.report, "w")
    print("net,x,lane_um,top_um,share,pair_ma,jumper_ma,load_ma,shared_ma,whole_ma,limit_ma,shared_ratio,whole_ratio", file=out)
    worst = {}
    for net in args.nets:
        if net not in lane_pins:
            raise Failed(f"{args.lane_lef}: {master} has no supply pin {net}")
        if net not in layout.special:
            raise Failed(f"{layout.path}: no special net {net}")

        # the lane's straps in lane and in array coordinates, by column
        straps = sorted({(x1, x2) for layer, x1, y1, x2, y2 in lane_pins[net]
                         if layer == LOWER and y2 - y1 >= 0.99 * lane_height})
        if not straps:
            raise Failed(f"{args.lane_lef}: {net} has no {LOWER} strap across the lane")
        columns = {}
        for x1, x2 in straps:
            for name, place, orient in lanes:
                box = place_box((x1, 0.0, x2, lane_height), (place[0] / layout.units, place[1] / layout.units), orient, lane_width, lane_height)
                if box[2] - box[0] > box[3] - box[1]:
                    raise Failed(f"{name} in orientation {orient} turns its straps across")
                key = round((box[0] + box[2]) / 2, 3)
                column = columns.setdefault(key, {"width": round(box[2] - box[0], 4), "own": (x1 + x2) / 2, "spans": []})
                column["spans"].append((box[1], box[3]))

        # the top strap over each column, and the jumpers that land on it, which
        # cover the last 0.12 um of the outer lanes' VDD straps
        uppers = vertical_wires(layout, net, UPPER)
        lowers = vertical_wires(layout, net, LOWER)
        for x, column in columns.items():
            jumpers = [wire for wire in lowers if abs(wire[0] - x) < 0.005]

            def covered(y1, y2, wire):
                ends = [(y1, min(y2, wire[1])), (max(y1, wire[2]), y2)]
                return all(low >= high - 0.005 or any(j[1] <= low + 0.005 and high - 0.005 <= j[2] for j in jumpers)
                           for low, high in ends)

            over = [wire for wire in uppers if abs(wire[0] - x) < 0.005
                    and all(covered(y1, y2, wire) for y1, y2 in column["spans"])]
            if not over:
                check.miss(f"{net} lane strap at x {x:.2f} has no {UPPER} strap over all of its lanes")
                continue
            column["top"] = max(over, key=lambda wire: wire[3])
            column["jumpers"] = jumpers
            column["pair"] = (0.0, None)
            column["jumper"] = (0.0, None)
            column["upper"] = 0.0
            column["segments"] = 0

        def inside_lane(column, y):
            return any(y1 - 0.005 <= y <= y2 + 0.005 for y1, y2 in column["spans"])

        def on_wire(wires, y):
            return any(y1 - 0.005 <= y <= y2 + 0.005 for _x, y1, y2, _w in wires)

        # The run's own current in the lane's pin is left to supply-em: it circulates
        # towards the pin ends where the run draws the lane's current.
        path = os.path.join(top_folder, f"ir/{net}.current.csv")
        for layer0, x0, y0, layer1, x1, y1, milliamps in segments(path):
            if layer0 != layer1 or abs(x0 - x1) > 1e-6:
                continue
            column = columns.get(round(x0, 3))
            if column is None or "top" not in column:
                continue
            where = (min(y0, y1), max(y0, y1))
            if layer0 == UPPER and on_wire([column["top"]], y0) and on_wire([column["top"]], y1):
                column["segments"] += 1
                column["upper"] = max(column["upper"], milliamps)
                if milliamps > column["pair"][0]:
                    column["pair"] = (milliamps, where)
            elif layer0 == LOWER and not (inside_lane(column, y0) and inside_lane(column, y1)) \
                    and on_wire(column["jumpers"], y0) and on_wire(column["jumpers"], y1):
                if milliamps > column["pair"][0]:
                    column["pair"] = (milliamps, where)
                if milliamps > column["jumper"][0]:
                    column["jumper"] = (milliamps, where)

        # each strap's load in the lane's own run, through its TopVia1 cuts
        loads = {x: 0.0 for x in columns}
        cuts = 0
        astray = 0.0
        for layer0, x0, y0, layer1, x1, y1, milliamps in segments(os.path.join(lane_folder, f"ir/{net}.current.csv")):
            if {layer0, layer1} != {"Metal5", LOWER}:
                continue
            cuts += 1
            strap_x = x0 if layer0 == LOWER else x1
            found = [x for x, column in columns.items() if abs(strap_x - column["own"]) <= column["width"] / 2 + 0.005]
            if found:
                loads[found[0]] += milliamps
            else:
                astray += milliamps
        if cuts == 0:
            raise Failed(f"{lane_folder}/ir/{net}.current.csv has no Metal5 to {LOWER} segment")
        if astray > 0.0:
            check.miss(f"{net}: {astray:.4f} mA of the lane run's load leaves through cuts under no strap of {args.lane_lef}")
        check.figure(f"lane_strap_load_total_ma_{net}", round(sum(loads.values()), 3))
        judged = [column for column in columns.values() if "top" in column]
        if judged:
            check.figure(f"lane_strap_top_segment_ma_{net}", round(max(column["upper"] for column in judged), 4))
            check.figure(f"lane_strap_pair_ma_{net}", round(max(column["pair"][0] for column in judged), 4))

        for x, column in sorted(columns.items()):
            if "top" not in column:
                continue
            if column["segments"] == 0:
                check.miss(f"{net} top strap at x {x:.2f} holds no {UPPER} segment of the run")
                continue
            lower_width = column["width"]
            upper_width = column["top"][3]
            shares = {name: (lower_width / sheets[LOWER]) / (lower_width / sheets[LOWER] + upper_width / sheets[UPPER])
                      for name, sheets in sources.items()}
            share = max(shares.values())
            load = len(column["spans"]) * loads[x]
            whole = max(column["pair"][0] * top_scale, load * lane_scale)
            shared = share * whole
            limit = args.share * layers[LOWER]["dc"] * lower_width
            print(f"{net},{x:.3f},{lower_width:.3f},{upper_width:.3f},{share:.4f},{column['pair'][0]:.5f},{column['jumper'][0]:.5f},"
                  f"{load:.5f},{shared:.5f},{whole:.5f},{limit:.4f},{shared / limit:.4f},{whole / limit:.4f}", file=out)
            for kind, value in (("shared", shared), ("whole", whole)):
                ratio = value / limit
                if (net, kind) not in worst or ratio > worst[(net, kind)][0]:
                    worst[(net, kind)] = (ratio, x, value, column, share, load, limit)
                if ratio > 1.0:
                    check.miss(f"{net} lane strap at x {x:.2f}, {kind}: {value:.3f} mA, {ratio:.3f} of its {limit:.3f} mA")
    out.close()

    if not worst:
        raise Failed("no lane strap was judged")
    for (net, kind), (ratio, x, value, column, share, load, limit) in sorted(worst.items()):
        current, where = column["pair"]
        if where is None or load * lane_scale >= current * top_scale:
            taken = "the lane run's load"
        else:
            taken = f"the run's segment at y {where[0]:.2f} to {where[1]:.2f}"
        check.figure(f"lane_strap_{kind}_ratio_{net}", round(ratio, 4))
        check.note(f"{net} {kind}: worst at x {x:.2f}, {value:.3f} mA against {limit:.3f} mA ({ratio:.3f}), "
                   f"from {current:.4f} mA in the run and {load:.4f} mA of load, by {taken}, share {share:.4f}")
    check.figure("lane_strap_ratio_worst", round(max(item[0] for item in worst.values()), 4))


run("lane-straps", main)
