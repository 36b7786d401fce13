import re

from common import Failed, need


def statements(path, sections):
    """Yield (section, words) for each statement of the named DEF sections, and ('HEAD', words) outside them."""
    section = None
    words = []
    for line in open(need(path)):
        if section is None:
            parts = line.split()
            if not parts:
                continue
            if parts[0] in sections and len(parts) >= 2 and parts[1] != "":
                section = parts[0]
                words = []
                continue
            yield "HEAD", parts
            continue
        parts = line.split()
        if parts[:2] == ["END", section]:
            section = None
            continue
        for word in parts:
            if word == ";":
                if words:
                    yield section, words
                words = []
            else:
                words.append(word)


class Layout:
    def __init__(self, path, sections=("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "ROWS")):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.components = {}
        self.pins = []
        self.special = {}
        self.nets = {}
        self.rules = {}
        self.rule_spacings = {}
        self.rows = []
        for section, words in statements(path, set(sections)):
            if section == "HEAD":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"-?\d", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW" and "ROWS" in sections:
                    self.rows.append(words)
            elif section == "VIAS":
                self.via(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pins.append(words)
            elif section == "SPECIALNETS":
                self.special[words[1]] = words
            elif section == "NETS":
                self.nets[words[1]] = words
            elif section == "NONDEFAULTRULES":
                self.rule(words)
        if self.units is None:
            raise Failed(f"{path}: no UNITS line")

    def via(self, words):
        name = words[1]
        fields = {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        if "LAYERS" in fields:
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            self.vias[name] = (fields["LAYERS"][1], rows * columns)
        else:
            cuts = {}
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index + 1 < len(words):
                    cuts[words[index + 1]] = cuts.get(words[index + 1], 0) + 1
            self.vias[name] = ("?", 0, cuts)

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
        self.components[name] = (master, place, orient)

    def rule(self, words):
        widths = {}
        spacings = {}
        layer = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                if words[index + 2] == "WIDTH":
                    widths[layer] = float(words[index + 3])
            elif word == "SPACING" and layer is not None:
                spacings[layer] = float(words[index + 1])
            elif word == "+" and index + 1 < len(words) and words[index + 1] != "LAYER":
                layer = None
        self.rules[words[1]] = widths
        self.rule_spacings[words[1]] = spacings


def route_items(words):
    """Walk the ROUTED/FIXED/NEW parts of a net statement.

    Yields ('wire', layer, width or None, taper, [(x, y), ...]) and ('via', layer, via, (x, y)).
    A None width is the net's rule width. RECT and VIRTUAL patches are skipped."""
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < count and not words[index + 1].startswith("("):
            layer = words[index + 1]
            index += 2
            width = None
            taper = False
            if index < count and re.match(r"^\d+$", words[index]):
                width = float(words[index])
                index += 1
            while index < count and words[index] in ("+", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE") or (index < count and words[index - 1] in ("SHAPE", "STYLE", "MASK", "TAPERRULE")):
                if words[index] in ("TAPER", "TAPERRULE"):
                    taper = True
                index += 1
            points = []
            last = None
            while index < count and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    last = (x, y)
                    points.append(last)
                    end = words.index(")", index)
                    index = end + 1
                elif words[index] == "RECT":
                    index += 7
                    points = []
                elif words[index] == "VIRTUAL":
                    index += 1
                else:
                    # a via name at the last point
                    yield ("via", layer, words[index], last)
                    index += 1
            if len(points) >= 2:
                yield ("wire", layer, width, taper, points)
        else:
            index += 1
