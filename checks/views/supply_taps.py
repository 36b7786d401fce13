import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "physical"))
from common import Failed, need, run  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True, help="abstracts, each with one macro")
args = parser.parse_args()


def read_abstract(path):
    """Size, pin shapes by pin as (layer, rect, use), and obstructions by layer."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(open(need(path)), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Failed(f"{path}:{number}: unread SIZE line")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], None, None
            pins[pin] = []
        elif pin and words[0] == "USE":
            use = words[1]
        elif words[0] == "OBS":
            in_obstruction, layer = True, None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            for index, (shape_layer, rect, _) in enumerate(pins[pin]):
                pins[pin][index] = (shape_layer, rect, use)
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if words[0] == "POLYGON" or layer is None:
                raise Failed(f"{path}:{number}: unread shape {line.strip()}")
            values = [word for word in words[1:] if word != "MASK"]
            try:
                x1, y1, x2, y2 = (float(value) for value in values[-4:])
            except ValueError:
                raise Failed(f"{path}:{number}: unread RECT line")
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if pin:
                pins[pin].append((layer, rect, None))
            elif in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
    if size is None:
        raise Failed(f"{path}: no SIZE")
    return size, pins, obstructions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def paths(rect, size):
    """The stretch of layer from the shape straight out to each edge, as wide as the shape."""
    x1, y1, x2, y2 = rect
    width, height = size
    return {"south": (x1, 0.0, x2, y2), "north": (x1, y1, x2, height),
            "west": (0.0, y1, x2, y2), "east": (x1, y1, width, y2)}


def main(check):
    for path in args.lef:
        size, pins, obstructions = read_abstract(path)
        name = os.path.basename(path)
        supplies = {pin: shapes for pin, shapes in pins.items() if any(use in ("POWER", "GROUND") for _, _, use in shapes)}
        if not supplies:
            check.miss(f"{name}: no supply pin")
            continue
        clear = 0
        total = 0
        for pin, shapes in sorted(supplies.items()):
            if not shapes:
                check.miss(f"{name}: supply pin {pin} has no shape")
            for layer, rect, _ in shapes:
                total += 1
                if rect[0] < 0 or rect[1] < 0 or rect[2] > size[0] or rect[3] > size[1]:
                    check.miss(f"{name}: {pin} on {layer} at {rect} reaches outside the outline")
                    continue
                others = [other for owner, owner_shapes in pins.items() if owner != pin
                          for other_layer, other, _ in owner_shapes if other_layer == layer]
                blocks = obstructions.get(layer, []) + others
                open_sides = [side for side, stretch in paths(rect, size).items()
                              if not any(overlaps(stretch, block) for block in blocks)]
                if open_sides:
                    clear += 1
                else:
                    over = [block for block in obstructions.get(layer, []) if overlaps(rect, block)]
                    where = "under an obstruction" if over else "walled in from every edge"
                    check.miss(f"{name}: {pin} on {layer} at ({rect[0]:g}, {rect[1]:g}) to ({rect[2]:g}, {rect[3]:g}) is {where}")
        check.note(f"{name}: {clear} of {total} supply pin shapes reach the outline in the clear")
        check.figure(f"supply_shapes_clear_{name.split('.')[0]}", clear)


run("views-taps", main)
