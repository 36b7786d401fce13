import argparse
import csv
import os

from common import Failed, lef_layers, need, run, signoff_run
from defread import Layout

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--share", type=float, required=True, help="of the LEF's DC figure")
parser.add_argument("--scale", type=float, default=1.0, help="multiplies every current")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()


def taps(layout, net):
    """The block pin shapes of a net as (layer, x1, y1, x2, y2) in um."""
    found = []
    for words in layout.pins:
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        boxes = []
        for index, word in enumerate(words):
            if word == "LAYER":
                boxes.append((words[index + 1], *(float(words[index + n]) for n in (3, 4, 7, 8))))
            elif word in ("FIXED", "PLACED"):
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                if orient != "N":
                    raise Failed(f"{layout.path}: pin of {net} in orientation {orient}, not read")
                for layer, x1, y1, x2, y2 in boxes:
                    found.append((layer, (x1 + x) / layout.units, (y1 + y) / layout.units,
                                  (x2 + x) / layout.units, (y2 + y) / layout.units))
                boxes = []
    return found


def main(check):
    layers = lef_layers(args.tech_lef)
    folder = signoff_run(args.level, [f"ir/{net}.current.csv" for net in args.nets] + ["layout/final.def"], check)
    layout = Layout(os.path.join(folder, "layout/final.def"), sections=("PINS",))
    middle = (layout.die[1] + layout.die[3]) / 2 / layout.units
    check.figure("tap_scale", args.scale)
    worst = 0.0
    for net in args.nets:
        shapes = taps(layout, net)
        if not shapes:
            raise Failed(f"{folder}/layout/final.def: {net} has no pins")
        path = need(os.path.join(folder, f"ir/{net}.current.csv"))
        with open(path) as table:
            reader = csv.reader(table)
            head = next(reader)
            if head[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
                raise Failed(f"{path}: unknown columns {head}")
            rows = []
            for number, row in enumerate(reader, 2):
                try:
                    rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
                except (IndexError, ValueError):
                    raise Failed(f"{path}: line {number} unread")

        # the solver holds every node of a fed tap at the supply, so a tap's
        # current is the sum over the segments that leave it
        total = 0.0
        north = 0.0
        for layer, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: (shape[2] > middle, shape[1])):
            def inside(node_layer, x, y):
                return node_layer == layer and x1 - 1e-6 <= x <= x2 + 1e-6 and y1 - 1e-6 <= y <= y2 + 1e-6
            nodes = 0
            current = 0.0
            for layer0, xa, ya, layer1, xb, yb, amps in rows:
                a, b = inside(layer0, xa, ya), inside(layer1, xb, yb)
                nodes += a or b
                if a != b:
                    current += amps
            if nodes == 0:
                raise Failed(f"{net} tap at ({x1:g}, {y1:g}) on {layer} holds no node of the solver")
            milliamps = current * 1e3 * args.scale
            # a tap's current leaves it across the die's edge nearest to it
            die = [value / layout.units for value in layout.die]
            edges = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
            width = x2 - x1 if min(edges, key=edges.get) in ("south", "north") else y2 - y1
            if "dc" not in layers.get(layer, {}):
                raise Failed(f"{args.tech_lef}: {layer} has no DCCURRENTDENSITY")
            limit = args.share * layers[layer]["dc"] * width
            side = "north" if y1 > middle else "south"
            print(f"{net} {side} tap x {(x1 + x2) / 2:8.2f}: {milliamps:7.2f} mA, {width:.1f} um, limit {limit:.2f} mA, {milliamps / limit:.3f}")
            total += milliamps
            north += milliamps if side == "north" else 0.0
            worst = max(worst, milliamps / limit)
            if milliamps > limit:
                check.miss(f"{net} {side} tap at x {(x1 + x2) / 2:.2f} carries {milliamps:.2f} mA, over {limit:.2f} mA")
        check.figure(f"tap_current_ma_{net}", round(total, 3))
        check.figure(f"tap_north_share_{net}", round(north / total, 4))
    check.figure("tap_ratio_worst", round(worst, 4))


run("tap-currents", main)
