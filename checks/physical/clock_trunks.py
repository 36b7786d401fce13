import argparse

from common import Failed, run, lef_layers, liberty_cells
from defread import Layout, route_items

parser = argparse.ArgumentParser()
parser.add_argument("--layout", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--libs", nargs="+", required=True)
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


def main(check):
    layers = lef_layers(args.tech_lef)
    cells = liberty_cells(args.libs)
    out = open(args.report, "w")
    print("level,net,layer,width_um,length_um,taper,least_um", file=out)
    for level, path in args.layout:
        layout = Layout(path, sections=("COMPONENTS", "NETS", "NONDEFAULTRULES"))
        clocks = [clock for clock in args.clocks if any(("PIN", clock) in connections(words) for words in layout.nets.values())]
        if not clocks:
            raise Failed(f"{path}: none of the clock ports {' '.join(args.clocks)}")
        found = trunks(layout, cells, clocks)
        check.figure(f"trunk_nets_{level}", len(found))
        narrow = 0
        taper_length = 0.0
        for net, (leaves, branches) in sorted(found.items()):
            words = layout.nets[net]
            rule = None
            if "NONDEFAULTRULE" in words:
                rule = layout.rules.get(words[words.index("NONDEFAULTRULE") + 1])
            summary = {}
            for item in route_items(words):
                if item[0] != "wire":
                    continue
                _, layer, width, taper, points = item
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
    out.close()


run("clock-trunks", main)
