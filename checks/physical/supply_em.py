import argparse
import csv
import os

from common import Failed, need, run, signoff_run, estimates, hardened_power, lef_layers, lef_vias, lef_supply_pins, place_box
from defread import Layout, route_items

parser = argparse.ArgumentParser()
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lefs", nargs="*", default=[])
parser.add_argument("--share", type=float, required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--report", required=True)
parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("LEVEL", "FACTOR"),
                    help="multiplies every current of a level")
parser.add_argument("--macro-power", nargs=3, metavar=("MACRO", "TOP", "CONFIG"),
                    help="the top's configuration must count at least the macro's own sign-off power")
args = parser.parse_args()

TILE = 20.0


class Shapes:
    """Supply wires of one net by layer, in tiles for lookup."""

    def __init__(self):
        self.tiles = {}

    def add(self, layer, x1, y1, x2, y2, width):
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width)
        for tx in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for ty in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                self.tiles.setdefault((layer, tx, ty), []).append(box)

    def under(self, layer, point):
        slack = 0.01
        return [box for box in self.tiles.get((layer, int(point[0] // TILE), int(point[1] // TILE)), [])
                if box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack]

    def width(self, layer, a, b):
        at_a = self.under(layer, a)
        at_b = self.under(layer, b)
        both = [box[4] for box in at_a if box in at_b]
        if both:
            return max(both)
        # the solver joins overlapping shapes, so the current crosses the narrower
        crossing = [min(one[4], other[4]) for one in at_a for other in at_b
                    if one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]]
        return max(crossing) if crossing else None


def pin_shapes(layout, net, words, shapes, macros):
    """The supply pins of the cells and macros on the net, which the solver takes as wires too."""
    scale = layout.units
    every = set()
    named = {}
    index = 2
    while index < len(words) and words[index] == "(":
        instance, pin = words[index + 1], words[index + 2]
        if instance == "*":
            every.add(pin)
        else:
            named.setdefault(instance, set()).add(pin)
        index += 4
    for instance, (master, place, orient) in layout.components.items():
        if place is None or master not in macros:
            continue
        width, height, pins = macros[master]
        for pin, boxes in pins.items():
            if pin in every or pin in named.get(instance, ()):
                for layer, *box in boxes:
                    x1, y1, x2, y2 = place_box(box, (place[0] / scale, place[1] / scale), orient, width, height)
                    shapes.add(layer, x1, y1, x2, y2, min(x2 - x1, y2 - y1))


def supply_shapes(layout, net, cut_layers, fixed_vias):
    scale = layout.units
    shapes = Shapes()
    vias = {}
    words = layout.special.get(net)
    if words is None:
        raise Failed(f"{layout.path}: no special net {net}")
    for item in route_items(words):
        if item[0] == "wire":
            _, layer, width, _, points = item
            if width is None:
                raise Failed(f"{layout.path}: {net} wire on {layer} without a width")
            width /= scale
            for a, b in zip(points, points[1:]):
                ax, ay, bx, by = a[0] / scale, a[1] / scale, b[0] / scale, b[1] / scale
                if ay == by:
                    shapes.add(layer, ax - width / 2, ay - width / 2, bx + width / 2, by + width / 2, width)
                elif ax == bx:
                    shapes.add(layer, ax - width / 2, ay - width / 2, bx + width / 2, by + width / 2, width)
                else:
                    raise Failed(f"{layout.path}: {net} has a diagonal wire on {layer}")
        else:
            _, layer, name, point = item
            if name in layout.vias and len(layout.vias[name]) == 2:
                cut, cuts = layout.vias[name]
            elif name in fixed_vias:
                cut, cuts = fixed_vias[name]
            else:
                raise Failed(f"{layout.path}: via {name} on {net} is defined nowhere")
            x, y = point[0] / scale, point[1] / scale
            vias.setdefault((cut, int(x // 5), int(y // 5)), []).append((x, y, cuts))
    # block pins, which the solver takes as wires
    for words in layout.pins:
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        boxes = []
        place = None
        orient = None
        for index, word in enumerate(words):
            if word == "LAYER":
                x1, y1, x2, y2 = (float(words[index + n]) for n in (3, 4, 7, 8))
                boxes.append((words[index + 1], x1, y1, x2, y2))
            elif word in ("FIXED", "PLACED"):
                place = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
                for layer, x1, y1, x2, y2 in boxes:
                    if orient != "N":
                        raise Failed(f"{layout.path}: pin of {net} in orientation {orient}, not read")
                    x1, x2 = (x1 + place[0]) / scale, (x2 + place[0]) / scale
                    y1, y2 = (y1 + place[1]) / scale, (y2 + place[1]) / scale
                    shapes.add(layer, x1, y1, x2, y2, min(x2 - x1, y2 - y1))
                boxes = []
    return shapes, vias


def lumped_vias(vias, edges):
    """Current and cuts behind each solver edge between two layers. The solver
    joins the via instances around a node of the lower layer, and may tie that
    node to several nodes above. So each instance counts with the lower node
    nearest to it, within 5 um, and every edge of a node carries the node's
    whole current over the node's cuts."""
    nodes = {}
    node_of = []
    for layer, lower, current in edges:
        key = (layer, lower)
        if key not in nodes:
            nodes[key] = [0.0, 0]
        nodes[key][0] += current
        node_of.append(key)
    near = {}
    for key in nodes:
        layer, point = key
        near.setdefault((layer, int(point[0] // 5), int(point[1] // 5)), []).append(key)
    for (layer, _tx, _ty), instances in vias.items():
        for x, y, cuts in instances:
            best = None
            for tx in range(int(x // 5) - 1, int(x // 5) + 2):
                for ty in range(int(y // 5) - 1, int(y // 5) + 2):
                    for key in near.get((layer, tx, ty), []):
                        distance = abs(x - key[1][0]) + abs(y - key[1][1])
                        if distance <= 5.0 and (best is None or distance < best[0]):
                            best = (distance, key)
            if best:
                nodes[best[1]][1] += cuts
    return [nodes[key] for key in node_of]


def via_cuts(vias, layer, a, b):
    """Cuts of the via under a segment between layers: the one at either end, else the nearest within 3 um."""
    best = None
    for point in (a, b):
        for tx in range(int(point[0] // 5) - 1, int(point[0] // 5) + 2):
            for ty in range(int(point[1] // 5) - 1, int(point[1] // 5) + 2):
                for x, y, cuts in vias.get((layer, tx, ty), []):
                    distance = abs(x - point[0]) + abs(y - point[1])
                    if distance <= 3.0 and (best is None or distance < best[0]):
                        best = (distance, cuts)
    return best[1] if best else None


def main(check):
    layers = lef_layers(args.tech_lef)
    metals = [name for name, layer in layers.items() if layer.get("type") == "ROUTING"]
    cuts = [name for name, layer in layers.items() if layer.get("type") == "CUT"]
    below = {}
    for metal, cut, upper in zip(metals, cuts[1:], metals[1:]):
        below[(metal, upper)] = cut
    # cut layers start with Cont, below Metal1
    if cuts[0] != "Cont":
        raise Failed(f"{args.tech_lef}: first cut layer {cuts[0]}, not Cont")
    for name in metals + cuts[1:]:
        if "dc" not in layers[name]:
            raise Failed(f"{args.tech_lef}: {name} has no DCCURRENTDENSITY")
    fixed = lef_vias([args.tech_lef] + args.lefs, set(cuts))
    macros = lef_supply_pins(args.lefs)
    check.figure("em_share_of_dc", args.share)
    scales = {level: float(factor) for level, factor in args.scale}
    for level in list(scales) + ([args.macro_power[1]] if args.macro_power else []):
        if level not in args.levels:
            raise Failed(f"{level} is named but not judged")

    # The kit's cut figures are taken per cut rather than per square micron,
    # because per area a minimum Via1 would carry a fourteenth of what a
    # minimum Metal2 wire carries.
    worst = {}
    places = []
    out = open(args.report, "w")
    print("level,net,layer,x,y,x2,y2,current_ma,width_um,cuts,limit_ma,ratio", file=out)
    for level in args.levels:
        # a level without currents is a miss, and the other level is still judged
        try:
            folder = signoff_run(level, ["ir/VDD.current.csv", "ir/VSS.current.csv", "layout/final.def"], check)
        except Failed as fault:
            check.miss(f"{level} cannot be judged: {fault}")
            continue
        estimates(folder, check)
        if args.macro_power and level == args.macro_power[1]:
            hardened_power(check, args.macro_power[0], args.macro_power[2], folder)
        scale = scales.get(level, 1.0)
        if scale != 1.0:
            check.figure(f"em_scale_{level}", scale)
        layout = Layout(os.path.join(folder, "layout/final.def"), sections=("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        for net in args.nets:
            shapes, vias = supply_shapes(layout, net, set(cuts), fixed)
            pin_shapes(layout, net, layout.special[net], shapes, macros)
            rows = 0
            unmatched = []
            with open(need(os.path.join(folder, f"ir/{net}.current.csv"))) as table:
                reader = csv.reader(table)
                head = next(reader)
                if head[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
                    raise Failed(f"{folder}/ir/{net}.current.csv: unknown columns {head}")
                table_rows = list(reader)
            edges = []
            edge_of = {}
            for number, row in enumerate(table_rows):
                if len(row) != 7:
                    raise Failed(f"{folder}/ir/{net}.current.csv: line {number + 2} unread")
                if row[0] != row[3]:
                    cut = below.get((row[0], row[3])) or below.get((row[3], row[0]))
                    lower = (float(row[1]), float(row[2])) if (row[0], row[3]) in below else (float(row[4]), float(row[5]))
                    edge_of[number] = len(edges)
                    edges.append((cut, lower, abs(float(row[6])) * 1e3))
            lumped = lumped_vias(vias, edges)
            for number, row in enumerate(table_rows):
                rows += 1
                layer0, x0, y0, layer1, x1, y1, current = row
                a = (float(x0), float(y0))
                b = (float(x1), float(y1))
                milliamps = abs(float(current)) * 1e3 * scale
                if layer0 == layer1:
                    width = shapes.width(layer0, a, b)
                    if width is None:
                        unmatched.append(row)
                        continue
                    layer = layer0
                    limit = args.share * layers[layer]["dc"] * width
                    count = ""
                else:
                    layer = below.get((layer0, layer1)) or below.get((layer1, layer0))
                    count = via_cuts(vias, layer, a, b)
                    if lumped[edge_of[number]][1]:
                        milliamps, count = lumped[edge_of[number]]
                        milliamps *= scale
                    if layer is None or not count:
                        unmatched.append(row)
                        continue
                    width = ""
                    limit = args.share * layers[layer]["dc"] * count
                ratio = milliamps / limit
                key = (level, layer)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, net, a, b, milliamps, width, count, limit)
                if ratio > 1.0:
                    places.append((ratio, level, net, layer, a))
                if ratio > 0.5:
                    print(f"{level},{net},{layer},{a[0]},{a[1]},{b[0]},{b[1]},{milliamps:.5f},{width},{count},{limit:.5f},{ratio:.4f}", file=out)
            check.figure(f"em_segments_{level}_{net}", rows)
            if rows == 0:
                raise Failed(f"{folder}/ir/{net}.current.csv has no segments")
            if unmatched:
                for row in unmatched[:10]:
                    check.note(f"{level} {net}: no wire or via of the layout under {','.join(row)}")
                check.miss(f"{level} {net}: {len(unmatched)} segments with no wire or via in the layout")
    out.close()

    for (level, layer), (ratio, net, a, b, milliamps, width, count, limit) in sorted(worst.items()):
        kind, size = ("wire", f"{width:.3f} um wide") if width != "" else ("via", f"{count} cuts")
        check.figure(f"em_ratio_{level}_{layer}", round(ratio, 4))
        check.note(f"{level} {layer} {kind}: worst {ratio:.3f} on {net} from ({a[0]:.2f}, {a[1]:.2f}) to ({b[0]:.2f}, {b[1]:.2f}), "
                   f"{milliamps:.4f} mA, {size}, limit {limit:.4f} mA")
    if not worst:
        raise Failed("no segment was judged")
    top = max(worst.items(), key=lambda item: item[1][0])
    (level, layer), (ratio, net, a, *_rest) = top
    check.figure("em_ratio_worst", round(ratio, 4))
    check.note(f"worst place: {level} {net} {layer} at ({a[0]:.2f}, {a[1]:.2f})")
    for ratio, level, net, layer, a in sorted(places, reverse=True)[:20]:
        check.miss(f"{level} {net} {layer} at ({a[0]:.2f}, {a[1]:.2f}): {ratio:.3f} of the limit")


run("supply-em", main)
