#!/usr/bin/env python3
"""Holds every wire of the base while a patch is routed. 'scratch' writes a DEF
that keeps only the patched nets, with every other net's wiring as layer
blockages; 'splice' puts the routed nets back into the full DEF."""
import argparse
import re
import sys


def lef_rules(path):
    widths, spacings, vias = {}, {}, {}
    layer = via = None
    units = 1000
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and len(words) >= 3 and layer and via is None and layer not in spacings:
            spacings[layer] = round(float(words[2]) * units)
        elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "SPACING" and layer and via is None and layer not in spacings and len(words) == 2:
            spacings[layer] = round(float(words[1]) * units)
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT" and layer:
            vias[via].append((layer, *[round(float(w) * units) for w in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] in (via, layer):
            if words[1] == via:
                via = None
            layer = None
    return widths, spacings, vias


def split_def(path):
    """The DEF's text around its NETS section, and each net's statement."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    body = text[start.end():end.start()]
    statements = [s.strip() + " ;" for s in re.split(r";\s*\n", body) if s.strip()]
    nets = {}
    order = []
    for statement in statements:
        name = statement.split()[1]
        nets[name] = statement
        order.append(name)
    return text[:start.start()], nets, order, text[end.end():]


def ndr_rules(head):
    rules = {}
    for match in re.finditer(r"- (\S+)((?:\s*\+ LAYER \S+ WIDTH \d+ SPACING \d+)+)", head):
        rules[match.group(1)] = {m.group(1): (int(m.group(2)), int(m.group(3)))
                                 for m in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", match.group(2))}
    return rules


def wiring(statement, widths, vias, ndrs, spacing):
    """Rectangles of a net's wiring, widened by any extra spacing its rule asks."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule = ndrs.get(rule.group(1), {}) if rule else {}
    rects = []
    parts = re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]
    for part in parts:
        part = re.split(r"\+ (?!MASK|RECT)", part)[0].replace(";", " ")
        tokens = re.findall(r"\(\s*[-\d*\s]+\)|\S+", part)
        layer = tokens[0]
        width, extra = widths[layer], 0
        if layer in rule:
            width = rule[layer][0]
            extra = max(0, rule[layer][1] - spacing.get(layer, 0))
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
            elif token == "RECT":
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 1].strip("() ").split())
                rects.append((layer, x + dx1 - extra, y + dy1 - extra, x + dx2 + extra, y + dy2 + extra))
                index += 1
            elif token in vias:
                x, y, _ = points[-1]
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    grow = extra if via_layer in rule else 0
                    rects.append((via_layer, x + x1 - grow, y + y1 - grow, x + x2 + grow, y + y2 + grow))
            elif token == "MASK":
                index += 1
            index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2 + extra
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                rects.append((layer, left - extra, y1 - half, right + extra, y1 + half))
            else:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                rects.append((layer, x1 - half, low - extra, x1 + half, high + extra))
    return rects


def without_wiring(statement):
    return re.split(r"\s\+ (?:ROUTED|FIXED|COVER)\b", statement)[0].rstrip(" ;") + " ;"


def scratch(args):
    widths, spacing, vias = lef_rules(args.lef)
    head, nets, order, tail = split_def(args.edited)
    touched = set(open(args.touched).read().split())
    ndrs = ndr_rules(head)
    blockages = []
    owners = []
    for name in order:
        if name in touched:
            continue
        for layer, x1, y1, x2, y2 in wiring(nets[name], widths, vias, ndrs, spacing):
            blockages.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
            owners.append(f"{name} {layer} {x1} {y1} {x2} {y2}")
    open(args.out + ".owners", "w").write("\n".join(owners) + "\n")
    kept = [without_wiring(nets[name]) for name in order if name in touched]
    match = re.search(r"^BLOCKAGES (\d+) ;\n", head, re.M)
    if match:
        count = int(match.group(1)) + len(blockages)
        head = head[:match.start()] + f"BLOCKAGES {count} ;\n" + "\n".join(blockages) + "\n" + head[match.end():]
    else:
        head += f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\n"
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(kept)} ;\n" + "\n".join("    " + s for s in kept) + "\nEND NETS\n" + tail)
    print(f"splice: {len(kept)} nets to route, {len(order) - len(kept)} held as {len(blockages)} blockages")


def release(args):
    """Nets of the base whose wires block a patched net's pin, from the
    router's report, join the patched nets for the next round."""
    touched = set(open(args.touched).read().split())
    rects = {}
    for line in open(args.owners):
        name, layer, *box = line.split()
        rects.setdefault(layer, []).append((name, *map(int, box)))
    found = set()
    report = open(args.report).read()
    for block in report.split("violation type:")[1:]:
        nets = re.findall(r"net:(\S+)", block)
        if "obstruction" not in block or not any(n in touched for n in nets):
            continue
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        x1, y1, x2, y2 = (round(float(v) * 1000) for v in box.groups()[:4])
        margin = args.margin
        for name, a1, b1, a2, b2 in rects.get(box.group(5), []):
            if a1 <= x2 + margin and x1 - margin <= a2 and b1 <= y2 + margin and y1 - margin <= b2:
                found.add(name)
    found -= touched
    others = [block for block in report.split("violation type:")[1:]
              if any(n in touched for n in re.findall(r"net:(\S+)", block)) and "obstruction" not in block]
    if others and not found:
        sys.exit(f"splice: {len(others)} violations on patched nets remain: {others[0].strip()[:200]}")
    if found:
        with open(args.touched, "a") as out:
            out.write("\n".join(sorted(found)) + "\n")
        print(f"splice: {len(found)} nets of the base block a patched pin and are routed again: {' '.join(sorted(found))}")
        sys.exit(3)
    print("splice: no base net blocks a patched net")


def splice(args):
    head, nets, order, tail = split_def(args.edited)
    _, routed, _, _ = split_def(args.routed)
    touched = set(open(args.touched).read().split())
    missing = sorted(touched - set(routed))
    if missing:
        sys.exit(f"splice: nets not in the routed DEF: {missing[:5]}")
    for name in touched:
        if name in nets:
            if without_wiring(routed[name]).split() != without_wiring(nets[name]).split():
                sys.exit(f"splice: {name} has other pins in the routed DEF")
            nets[name] = routed[name]
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(order)} ;\n" + "\n".join("    " + nets[n] for n in order) + "\nEND NETS\n" + tail)
    print(f"splice: {len(touched)} routed nets put into {len(order)}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    a = sub.add_parser("scratch")
    a.add_argument("--edited", required=True)
    a.add_argument("--touched", required=True)
    a.add_argument("--lef", required=True)
    a.add_argument("--out", required=True)
    b = sub.add_parser("splice")
    b.add_argument("--edited", required=True)
    b.add_argument("--routed", required=True)
    b.add_argument("--touched", required=True)
    b.add_argument("--out", required=True)
    c = sub.add_parser("release")
    c.add_argument("--touched", required=True)
    c.add_argument("--owners", required=True)
    c.add_argument("--report", required=True)
    c.add_argument("--margin", type=int, default=300)
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "release": release}[args.step](args)


if __name__ == "__main__":
    main()
