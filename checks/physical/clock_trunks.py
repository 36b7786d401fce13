import argparse
import math

from common import Failed, need, run, lef_layers, liberty_cells, place_box
from defread import Layout, route_items

parser = argparse.ArgumentParser()
parser.add_argument("--layout", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--factor", type=float, default=2.0)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def connections(words):
    pins = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return pins


def lef_macros(paths):
    """Macro name to (class, width, height, {pin: [(x1, y1, x2, y2)]})."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(need(path)):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = ["", 0.0, 0.0, {}]
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro[0] = words[1]
            elif words[0] == "SIZE":
                macro[1], macro[2] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro[3][pin] = []
            elif pin and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                macro[3][pin].append((min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def port_shapes(layout):
    """Port name to the boxes of its pin shapes, in database units."""
    shapes = {}
    for words in layout.pins:
        boxes = shapes.setdefault(words[1], [])
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER":
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(words):
                    if words[cursor] == "(":
                        numbers += [float(words[cursor + 1]), float(words[cursor + 2])]
                        cursor += 4
                    else:
                        cursor += 1
                pending.append(tuple(numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
                boxes += [place_box(box, place, orient, 0, 0) for box in pending]
                pending = []
    return shapes


def access_boxes(layout, macros, ports, net):
    """The boxes in which the router may taper a net: each port's pin shapes, each block pin's shapes and each cell's outline."""
    boxes = []
    for instance, pin in connections(layout.nets[net]):
        if instance == "PIN":
            if not ports.get(pin):
                raise Failed(f"{layout.path}: port {pin} of {net} has no placed shape")
            boxes += ports[pin]
            continue
        master, place, orient = layout.components[instance]
        if master not in macros or place is None:
            raise Failed(f"{layout.path}: no outline for {instance} ({master}) on {net}")
        kind, width, height, pins = macros[master]
        width *= layout.units
        height *= layout.units
        if kind == "CORE":
            boxes.append(place_box((0, 0, width, height), place, orient, width, height))
        else:
            if not pins.get(pin):
                raise Failed(f"{layout.path}: no shape for pin {pin} of {master}")
            boxes += [place_box(tuple(value * layout.units for value in box), place, orient, width, height) for box in pins[pin]]
    return boxes


def trunks(layout, cells, clocks):
    """Clock nets from the ports down to the last buffers above the leaves, and each one's kind."""
    on_pin = {}
    for name, words in layout.nets.items():
        for instance, pin in connections(words):
            on_pin[(instance, pin)] = name
    found = {}
    frontier = [on_pin[("PIN", clock)] for clock in clocks if ("PIN", clock) in on_pin]
    if len(frontier) != len(clocks):
        raise Failed(f"{layout.path}: not every clock port of {' '.join(clocks)} has a net")
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        leaves = 0
        branches = 0
        for instance, pin in connections(layout.nets[net]):
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            cell = cells.get(master)
            if cell is None or cell["kind"] in ("ff", "latch", "macro"):
                leaves += 1
                continue
            if pin not in cell["inputs"]:
                continue
            branches += 1
            for output in cell["outputs"]:
                if (instance, output) in on_pin:
                    frontier.append(on_pin[(instance, output)])
        found[net] = (leaves, branches)
    return {net: counts for net, counts in found.items() if counts[1] > 0}


# A wire of the trunk rule may be tapered to the layer's minimum width only to
# reach a pin: inside the pin's shape, or the outline of the cell that owns it,
# grown by the rule's width plus spacing rounded up to whole tracks of the
# layer. Beyond that the full-width wire fits beside the pin.
def taper_reach(layer, rule, spacings, layers, units):
    pitch = layers[layer]["pitch"]
    return math.ceil((rule[layer] + spacings[layer]) / units / pitch - 1e-6) * pitch


def within(points, box, reach):
    # half a database unit covers the rounding of the written points
    return all(box[0] - reach - 0.5 <= x <= box[2] + reach + 0.5 and box[1] - reach - 0.5 <= y <= box[3] + reach + 0.5 for x, y in points)


def main(check):
    layers = lef_layers(args.tech_lef)
    cells = liberty_cells(args.libs)
    macros = lef_macros(args.lefs)
    out = open(args.report, "w")
    print("level,net,layer,width_um,length_um,taper,least_um", file=out)
    for level, path in args.layout:
        layout = Layout(path, sections=("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES"))
        ports = port_shapes(layout)
        clocks = [clock for clock in args.clocks if any(("PIN", clock) in connections(words) for words in layout.nets.values())]
        if not clocks:
            raise Failed(f"{path}: none of the clock ports {' '.join(args.clocks)}")
        found = trunks(layout, cells, clocks)
        check.figure(f"trunk_nets_{level}", len(found))
        narrow = 0
        stray = 0
        taper_length = 0.0
        for net, (leaves, branches) in sorted(found.items()):
            words = layout.nets[net]
            rule = None
            if "NONDEFAULTRULE" in words:
                rule = layout.rules.get(words[words.index("NONDEFAULTRULE") + 1])
                spacings = layout.rule_spacings.get(words[words.index("NONDEFAULTRULE") + 1])
            boxes = access_boxes(layout, macros, ports, net)
            summary = {}
            for item in route_items(words):
                if item[0] != "wire":
                    continue
                _, layer, width, taper, points = item
                # without a rule on the net there is nothing to taper from
                taper = taper and rule is not None
                if width is None:
                    width = layers[layer]["width"] if taper or rule is None else rule[layer] / layout.units
                else:
                    width /= layout.units
                length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / layout.units
                least = args.factor * layers[layer]["width"]
                key = (layer, round(width, 3), taper)
                summary[key] = summary.get(key, 0.0) + length
                if taper:
                    taper_length += length
                    reach = taper_reach(layer, rule, spacings, layers, layout.units) * layout.units
                    if not any(within(points, box, reach) for box in boxes):
                        stray += 1
                        start, end = points[0], points[-1]
                        check.miss(f"{level} {net}: {length:.2f} um of {layer} tapered to {width:.3f} um from ({start[0] / layout.units:.2f}, {start[1] / layout.units:.2f})"
                                   f" to ({end[0] / layout.units:.2f}, {end[1] / layout.units:.2f}), beyond {reach / layout.units:.2f} um of every pin on the net")
                elif width < least - 1e-6:
                    narrow += 1
                    check.miss(f"{level} {net}: {length:.1f} um of {layer} at {width:.3f} um, under {least:.3f} um")
            if not summary:
                check.note(f"{level} {net}: no routed wire")
            mixed = f", drives {leaves} leaves too" if leaves else ""
            text = "; ".join(f"{layer} {width:.3f} um {length:.1f} um{' taper' if taper else ''}" for (layer, width, taper), length in sorted(summary.items()))
            print(f"trunk {level} {net} (rule {words[words.index('NONDEFAULTRULE') + 1] if rule else 'none'}{mixed}): {text}", flush=True)
            for (layer, width, taper), length in sorted(summary.items()):
                print(f"{level},{net},{layer},{width},{length:.2f},{int(taper)},{args.factor * layers[layer]['width']}", file=out)
        check.figure(f"trunk_narrow_wires_{level}", narrow)
        check.figure(f"trunk_taper_um_{level}", round(taper_length, 2))
        check.figure(f"trunk_stray_tapers_{level}", stray)
    out.close()


run("clock-trunks", main)
