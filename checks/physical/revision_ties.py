import argparse
import math
import re

from common import Failed, need, run, liberty_cells
from defread import statements

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--layout", help="the DEF that places the netlist; without it the spare cells and places are not checked")
parser.add_argument("--lefs", nargs="+", default=[])
parser.add_argument("--bits", type=int, default=8)
parser.add_argument("--revision", type=lambda text: int(text, 0), default=0)
parser.add_argument("--own", default="u_regs/u_revision_{bit}/u_cell", help="the tie cell of a bit in the RTL")
parser.add_argument("--spare", default="revision_{value}_{bit}", help="the cell of the other value beside it, by its value")
parser.add_argument("--port", default="ahb_hrdata")
parser.add_argument("--reach", type=float, default=5.0, help="largest distance in um between the centres of a bit's two tie cells")
args = parser.parse_args()

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


def tokens(path):
    text = open(need(path)).read()
    index = 0
    count = len(text)
    while index < count:
        char = text[index]
        if char.isspace():
            index += 1
        elif text.startswith("//", index):
            index = text.find("\n", index)
            index = count if index < 0 else index
        elif text.startswith("/*", index) or text.startswith("(*", index):
            end = text.find("*/" if char == "/" else "*)", index + 2)
            if end < 0:
                raise Failed(f"{path}: unclosed comment or attribute")
            index = end + 2
        elif char == "\\":
            end = index
            while end < count and not text[end].isspace():
                end += 1
            yield text[index + 1:end]
            index = end
        elif char.isalnum() or char in "_$'":
            end = index
            while end < count and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[index:end]
            index = end
        else:
            yield char
            index += 1


def constant_bits(word):
    match = re.fullmatch(r"(\d*)'([sS]?)([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", word)
    if not match:
        if re.fullmatch(r"\d+", word):
            return [f"const{bit}" for bit in format(int(word), "032b")]
        return None
    width = int(match.group(1) or 32)
    base = match.group(3).lower()
    digits = match.group(4).replace("_", "").lower()
    if base == "d":
        value = format(int(digits), "b")
    else:
        per = {"b": 1, "o": 3, "h": 4}[base]
        value = "".join(format(int(digit, 16), f"0{per}b") if digit not in "xz" else digit * per for digit in digits)
    value = value.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


def parse(path):
    modules = {}
    words = list(tokens(path))
    index = 0

    def statement():
        nonlocal index
        start = index
        depth = 0
        while index < len(words):
            word = words[index]
            index += 1
            if word in "({[":
                depth += 1
            elif word in ")}]":
                depth -= 1
            elif word == ";" and depth == 0:
                return words[start:index - 1]
            elif word == "endmodule" and depth == 0:
                index -= 1
                return words[start:index]
        raise Failed(f"{path}: a statement runs past the end of the file")

    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        header = statement()
        module = Module(header[1])
        modules[module.name] = module
        module.ports = [word for word in header[2:] if word not in "(),#"]
        while index < len(words) and words[index] != "endmodule":
            body = statement()
            if not body:
                continue
            if body[0] in DECLARATIONS:
                declare(module, body, path)
            elif body[0] == "assign":
                split = body.index("=")
                module.assigns.append((body[1:split], body[split + 1:]))
            else:
                instance(module, body, path)
        index += 1
    return modules


def declare(module, body, path):
    direction = body[0] if body[0] in ("input", "output", "inout") else None
    rest = [word for word in body[1:] if word not in DECLARATIONS and word not in ("signed", "unsigned")]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        high, low = "".join(rest[1:close]).split(":")
        width = (int(high), int(low))
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        if width is not None:
            module.ranges[name] = width
        if direction:
            module.directions[name] = direction


def instance(module, body, path):
    master = body[0]
    rest = body[1:]
    if rest and rest[0] == "#":
        depth = 0
        for position, word in enumerate(rest[1:], 1):
            depth += (word == "(") - (word == ")")
            if depth == 0:
                rest = rest[position + 1:]
                break
    name = rest[0]
    if rest[1] != "(" or rest[-1] != ")":
        raise Failed(f"{path}: unread statement in {module.name}: {' '.join(body[:8])}")
    inside = rest[2:-1]
    pins = {}
    position = 0
    while position < len(inside):
        if inside[position] == ",":
            position += 1
            continue
        if inside[position] != "." or inside[position + 2] != "(":
            raise Failed(f"{path}: {module.name} {name}: connections by position are not read")
        pin = inside[position + 1]
        depth = 0
        for end in range(position + 2, len(inside)):
            depth += (inside[end] == "(") - (inside[end] == ")")
            if depth == 0:
                break
        pins[pin] = inside[position + 3:end]
        position = end + 1
    module.instances.append((master, name, pins))


def expression_bits(module, words, path):
    """The bits of an expression, most significant first."""
    bits = []
    position = 0
    words = [word for word in words if word not in ("{", "}")]
    while position < len(words):
        word = words[position]
        position += 1
        if word == ",":
            continue
        constant = constant_bits(word)
        if constant is not None:
            bits += constant
            continue
        if position < len(words) and words[position] == "[":
            close = words.index("]", position)
            select = "".join(words[position + 1:close])
            position = close + 1
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                step = -1 if high >= low else 1
                bits += [f"{word}[{value}]" for value in range(high, low + step, step)]
            else:
                bits.append(f"{word}[{int(select)}]")
        elif word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            bits += [f"{word}[{value}]" for value in range(high, low + step, step)]
        else:
            bits.append(word)
    return bits


class Netlist:
    """A flat view of a netlist: each net is a set of cell pins, across kept modules."""

    def __init__(self, path, top):
        self.modules = parse(path)
        if top not in self.modules:
            raise Failed(f"{path}: no module {top}")
        self.path = path
        self.parent = {}
        self.cells = {}
        self.elaborate(self.modules[top], "")
        self.pins = {}
        for name, (master, pins) in self.cells.items():
            for pin, node in pins.items():
                self.pins.setdefault(self.find(node), []).append((name, pin))

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants stay the roots of what they drive
            if b.startswith("const") and "/" not in b:
                a, b = b, a
            self.parent[b] = a

    def node(self, prefix, bit):
        return bit if bit.startswith("const") and bit[5:] in ("0", "1", "x", "z") else prefix + bit

    def elaborate(self, module, prefix):
        for left, right in module.assigns:
            lhs = expression_bits(module, left, self.path)
            rhs = expression_bits(module, right, self.path)
            for a, b in zip(reversed(lhs), reversed(rhs)):
                self.join(self.node(prefix, a), self.node(prefix, b))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, words in pins.items():
                    actual = expression_bits(module, words, self.path)
                    formal = expression_bits(child, [pin], self.path)
                    for a, b in zip(reversed(actual), reversed(formal)):
                        self.join(self.node(prefix, a), path + "/" + b)
                self.elaborate(child, path + "/")
            else:
                bits = {}
                for pin, words in pins.items():
                    actual = expression_bits(module, words, self.path)
                    if len(actual) > 1:
                        for position, bit in enumerate(reversed(actual)):
                            bits[f"{pin}[{position}]"] = self.node(prefix, bit)
                    elif actual:
                        bits[pin] = self.node(prefix, actual[0])
                self.cells[path] = (master, bits)


def components(path):
    """Instance name to (master, status, (x, y) in um, orientation) from the DEF."""
    found = {}
    units = None
    for section, words in statements(path, {"COMPONENTS"}):
        if section == "HEAD" and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif section == "COMPONENTS":
            status, place, orient = None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED"):
                    status = word
                    if word != "UNPLACED":
                        place = (float(words[index + 2]), float(words[index + 3]))
                        orient = words[index + 5]
            found[words[1].replace("\\", "")] = (words[2], status, place, orient)
    if units is None:
        raise Failed(f"{path}: no UNITS line")
    return {name: (master, status, place and (place[0] / units, place[1] / units), orient) for name, (master, status, place, orient) in found.items()}


def center(layout, sizes, name):
    master, status, place, orient = layout[name]
    if master not in sizes:
        raise Failed(f"no LEF size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main(check):
    cells = liberty_cells(args.libs)
    netlist = Netlist(args.netlist, args.top)
    check.note(f"read {args.netlist} ({len(netlist.cells)} cells)")
    unknown = sorted({master for master, _ in netlist.cells.values() if master not in cells})
    if unknown:
        check.note(f"cells without a Liberty view, taken as ends of the trace: {' '.join(unknown)}")

    def outputs(name):
        master, pins = netlist.cells[name]
        return [pin for pin in pins if pin.split("[")[0] in cells.get(master, {}).get("outputs", [])]

    def net_of(name, pin):
        return netlist.find(netlist.cells[name][1][pin])

    def drivers(net):
        return [(name, pin) for name, pin in netlist.pins.get(net, []) if pin in outputs(name)]

    def loads(net):
        return [(name, pin) for name, pin in netlist.pins.get(net, []) if pin not in outputs(name)]

    def register_of(bit):
        port = f"{args.port}[{bit}]"
        net = netlist.find(port)
        for _ in range(8):
            found = drivers(net)
            if len(found) != 1:
                return None
            name = found[0][0]
            master = netlist.cells[name][0]
            kind = cells.get(master, {}).get("kind")
            if kind == "ff":
                return name
            inputs = [each for each in netlist.cells[name][1] if each in cells.get(master, {}).get("inputs", [])]
            if kind != "logic" or len(inputs) != 1:
                return None
            net = net_of(name, inputs[0])
        return None

    def reach(net):
        """Register pins that a net reaches through logic, and the least number of cells on the way to each."""
        found = {}
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            current, depth = frontier.pop(0)
            for name, pin in loads(current):
                master = netlist.cells[name][0]
                kind = cells.get(master, {}).get("kind")
                if kind == "logic":
                    for output in outputs(name):
                        following = net_of(name, output)
                        if following not in seen:
                            seen.add(following)
                            frontier.append((following, depth + 1))
                elif (name, pin) not in found:
                    found[(name, pin)] = depth
        return found

    registers = {}
    for bit in range(args.bits):
        register = register_of(bit)
        if register is None:
            check.miss(f"{args.port}[{bit}] is not driven by a register through buffers")
        else:
            registers[register] = bit

    layout = None
    if args.layout:
        layout = components(args.layout)
        sizes = lef_sizes(args.lefs)
        check.note(f"read {args.layout}")
    else:
        check.note("no layout given: the spare tie cells and the places are not checked")

    used = {}
    found = 0
    farthest = 0.0
    ties = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
    for bit in range(args.bits):
        value = "high" if (args.revision >> bit) & 1 else "low"
        other = "low" if value == "high" else "high"
        # A bit's pair is its own cell and a spare of the other value. Either
        # may drive the bit, since a change in metal moves the net to the spare.
        own = args.own.format(bit=bit)
        spares = [args.spare.format(bit=bit, value=each) for each in ("high", "low")]
        pair = [name for name in [own] + spares if name in netlist.cells]
        if own not in pair:
            check.miss(f"bit {bit}: no cell {own} in the netlist")
            continue
        if len(pair) > 2:
            check.miss(f"bit {bit}: {own} has spares of both values, {' and '.join(pair[1:])}")
            continue
        if len(pair) == 1 and layout is not None:
            check.miss(f"bit {bit}: no spare {' or '.join(spares)} in the netlist")
            continue
        masters = {name: netlist.cells[name][0] for name in pair}
        if len(pair) == 2 and set(masters.values()) != set(ties.values()):
            check.miss(f"bit {bit}: {' and '.join(f'{name} ({master})' for name, master in masters.items())} are not one cell of each value")
            continue
        master = ties[value]
        chosen = [name for name in pair if masters[name] == master]
        if not chosen:
            check.miss(f"bit {bit} of revision {args.revision:#04x} is {value}, and {own} is a {masters[own]} with no spare beside it")
            continue
        driver = chosen[0]
        spare = next((name for name in pair if name != driver), None)
        if not outputs(driver):
            check.miss(f"bit {bit} of revision {args.revision:#04x} is {value}, and its {master} {driver} drives nothing")
            continue
        pin = outputs(driver)[0]
        net = net_of(driver, pin)
        if net.startswith("const"):
            check.miss(f"bit {bit}: the output of {driver} is tied to a constant")
            continue
        if net in used:
            check.miss(f"bit {bit}: {driver} shares its net with bit {used[net]}")
            continue
        used[net] = bit
        others = [each for each in drivers(net) if each[0] != driver]
        if others:
            check.miss(f"bit {bit}: the net of {driver} has other drivers, such as {others[0][0]}/{others[0][1]}")
        fanout = loads(net)
        reached = reach(net)
        own = [(name, pin, depth) for (name, pin), depth in reached.items() if registers.get(name) == bit and pin == "D"]
        stray = sorted({registers[name] for (name, pin) in reached if name in registers and registers[name] != bit})
        if not fanout:
            check.miss(f"bit {bit}: {driver} drives nothing")
        elif not own:
            check.miss(f"bit {bit}: {driver} does not reach the D pin of the register of {args.port}[{bit}]")
        else:
            found += 1
        if stray:
            check.miss(f"bit {bit}: {driver} also reaches the registers of {args.port} bits {' '.join(map(str, stray))}")
        depth = own[0][2] if own else -1
        text = f"bit {bit}: {driver} ({master}) drives {len(fanout)} pins, reaches {own[0][0] + '/D' if own else 'no register of its bit'}"
        text += f" through {depth} cells" if own else ""

        if layout is not None:
            spare_master = ties[other]
            if netlist.cells[spare][0] != spare_master:
                check.miss(f"bit {bit}: spare {spare} is a {netlist.cells[spare][0]}, not a {spare_master}")
            else:
                spare_pins = outputs(spare)
                spare_net = net_of(spare, spare_pins[0]) if spare_pins else None
                if spare_net is not None and (loads(spare_net) or spare_net == net or spare_net.startswith("const")):
                    check.miss(f"bit {bit}: spare {spare} drives a load")
            placed = True
            for name in (driver, spare):
                if name not in layout or layout[name][2] is None:
                    check.miss(f"bit {bit}: {name} is not placed in the layout")
                    placed = False
                elif layout[name][1] != "FIXED":
                    check.miss(f"bit {bit}: {name} is {layout[name][1]}, not FIXED")
            if placed:
                (x1, y1), (x2, y2) = center(layout, sizes, driver), center(layout, sizes, spare)
                distance = math.hypot(x2 - x1, y2 - y1)
                farthest = max(farthest, distance)
                text += f", spare {spare} {distance:.2f} um away"
                if distance > args.reach:
                    check.miss(f"bit {bit}: spare {spare} is {distance:.2f} um from {driver}, over {args.reach} um")
                first = [name for name, _ in fanout if name in layout and layout[name][2] is not None]
                if first:
                    nearest = min(math.dist(center(layout, sizes, driver), center(layout, sizes, name)) for name in first)
                    text += f", {nearest:.2f} um from its nearest load"
        print(text, flush=True)

    check.figure("revision_bits", args.bits)
    check.figure("revision_bits_reaching_their_register", found)
    if layout is not None:
        check.figure("revision_spare_distance_um", round(farthest, 2))


run("revision-ties", main)
