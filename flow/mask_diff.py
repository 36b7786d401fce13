#!/usr/bin/env python3
"""Layers on which two DEFs of one design differ: components, special wiring,
and each net's wires and vias, counted a layer at a time."""
import argparse
import collections
import re
import sys


def lef_vias(paths):
    vias = {}
    for path in paths:
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return vias


def sections(path):
    """Each statement of the DEF's sections, as (section, text)."""
    found = collections.defaultdict(list)
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "ROW", "TRACKS", "DIEAREA", "BLOCKAGES"):
                if words[0] in ("ROW", "TRACKS", "DIEAREA"):
                    found[words[0]].append(line.strip())
                    continue
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            found[section].append(" ".join(statement))
            statement = []
    return found


def def_vias(statements):
    vias = {}
    for text in statements:
        name = text.split()[1]
        layers = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        vias[name] = list(rule.groups()) if rule else sorted(set(layers))
    return vias


def shapes(text, vias):
    """The net's name and its wiring, each piece under the layers it draws on."""
    name = text.split()[1]
    pieces = collections.Counter()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.split(r"\+ (?!MASK|RECT)", rest)[0]
        tokens = re.findall(r"\( [^)]* \)|\S+", rest)
        points = []
        for token in tokens:
            if token.startswith("("):
                points.append(token)
            elif token == "RECT":
                continue
            elif token in vias:
                for via_layer in vias[token]:
                    pieces[(via_layer, f"via {token} at {points[-1] if points else ''}")] += 1
            elif re.fullmatch(r"-?\d+", token) or token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                continue
        if len(points) >= 1:
            pieces[(layer, " ".join(points))] += 1
    return name, pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", help="file for the names of the nets whose wiring differs, one a line")
    args = parser.parse_args()

    before, after = sections(args.base), sections(args.final)
    vias = lef_vias(args.lef)
    vias.update(def_vias(before["VIAS"]))
    vias.update(def_vias(after["VIAS"]))

    report = []
    fixed = {}
    for section in ("DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        same = collections.Counter(before[section]) == collections.Counter(after[section])
        fixed[section] = same
        report.append(f"{section.lower()}: {'the same' if same else 'DIFFERENT'} ({len(before[section])} and {len(after[section])} statements)")

    layers = collections.Counter()
    nets_changed = 0
    changed = []
    old_nets = {}
    for text in before["NETS"]:
        name, pieces = shapes(text, vias)
        old_nets[name] = pieces
    new_names = set()
    for text in after["NETS"]:
        name, pieces = shapes(text, vias)
        new_names.add(name)
        old = old_nets.get(name, collections.Counter())
        if pieces != old:
            nets_changed += 1
            changed.append(("added" if name not in old_nets else "rerouted", name))
            for (layer, _), count in ((pieces - old) + (old - pieces)).items():
                layers[layer] += count
    for name, pieces in old_nets.items():
        if name not in new_names:
            nets_changed += 1
            changed.append(("removed", name))
            for (layer, _), count in pieces.items():
                layers[layer] += count

    report.append(f"nets: {nets_changed} of {len(after['NETS'])} with other wiring, {len(set(old_nets) ^ new_names)} added or removed")
    with open(args.out, "w") as out:
        out.write("layer,pieces\n")
        for layer, count in sorted(layers.items()):
            out.write(f"{layer},{count}\n")
    if args.nets:
        with open(args.nets, "w") as out:
            for kind, name in sorted(changed, key=lambda item: (item[0] != "rerouted", item[1])):
                out.write(f"{kind} {name}\n")
    for line in report:
        print(f"masks: {line}")
    print(f"masks: layers with other shapes: {' '.join(sorted(layers)) or 'none'}")
    if not all(fixed.values()):
        sys.exit("masks: a base layer or the supply differs")


if __name__ == "__main__":
    main()
