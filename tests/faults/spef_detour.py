#!/usr/bin/env python3
"""Lengthens one patch net in an extraction, as a route detour would: the net
driven from the pin of the tightest setup path at the slow corner in the metal
stage's timing report gets a wire of the given length and layer between its
driver and the rest of its wiring. A patch that only moves tie cells has no
timed pin, and the net into the end point of the worst setup path at the slow
corner takes the detour instead."""
import argparse
import re
import sys

SEGMENTS = 10


def layer_per_um(lef, layer):
    text = open(lef).read()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"spef_detour: no layer {layer} in {lef}")
    values = {}
    for key, pattern in (("width", r"^\s*WIDTH\s+([0-9.eE+-]+)\s*;"), ("rpersq", r"RESISTANCE RPERSQ\s+([0-9.eE+-]+)"),
                         ("cpersq", r"CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)"), ("edge", r"EDGECAPACITANCE\s+([0-9.eE+-]+)")):
        found = re.search(pattern, block.group(1), re.M)
        if not found:
            sys.exit(f"spef_detour: layer {layer} has no {key} in {lef}")
        values[key] = float(found.group(1))
    # ohm and pF a micron, both edges of the wire
    return values["rpersq"] / values["width"], values["cpersq"] * values["width"] + 2 * values["edge"]


def tightest_pins(report):
    pins = []
    section = False
    for line in open(report):
        if line.startswith("patch paths"):
            section = True
            continue
        fields = line.split()
        if section and len(fields) >= 5 and fields[0] == "setup" and fields[2] == "slow":
            pins.append((float(fields[3]), fields[4]))
    return [pin for slack, pin in sorted(pins)]


def escaped(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def worst_end(report):
    ends = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 7 and fields[1] == "slow" and fields[5] == "->":
            try:
                ends.append((float(fields[2]), fields[6]))
            except ValueError:
                continue
    if not ends:
        sys.exit(f"spef_detour: no setup path at the slow corner in {report}")
    return min(ends)[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", default="Metal2")
    parser.add_argument("--length", type=float, required=True, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ohms, farads = layer_per_um(args.lef, args.layer)
    lines = open(args.spef).read().split("\n")
    names = {}
    for line in lines:
        found = re.match(r"^(\*\d+) (\S+)$", line)
        if found:
            names[found.group(2)] = found.group(1)
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    # the first pin on the tightest path that drives a net
    drivers = {}
    for number, line in enumerate(lines):
        found = re.match(r"^\*I (\S+):(\S+) O ", line)
        if found:
            drivers[found.group(1), found.group(2)] = number
    pins = tightest_pins(args.report)
    for pin in pins:
        instance, name = pin.rsplit("/", 1)
        key = (names.get(escaped(instance), escaped(instance)), name)
        if key in drivers:
            at = drivers[key]
            break
    else:
        if pins:
            sys.exit("spef_detour: no pin of the tightest setup paths drives a net in the extraction")
        # the driver of the net into the worst end point
        instance, name = worst_end(args.report).rsplit("/", 1)
        load = f"*I {names.get(escaped(instance), escaped(instance))}:{name} I"
        found = next((n for n, line in enumerate(lines) if line.startswith(load + " ") or line == load), None)
        if found is None:
            sys.exit(f"spef_detour: no pin {instance}/{name} in the extraction")
        first = max(n for n in range(found + 1) if lines[n].startswith("*D_NET"))
        last = next(n for n in range(found, len(lines)) if lines[n] == "*END")
        at = next((n for n in range(first, last) if re.match(r"^\*I \S+ O ", lines[n]) or re.match(r"^\*P \S+ I\b", lines[n])), None)
        if at is None:
            sys.exit(f"spef_detour: the net into {instance}/{name} has no driver in the extraction")
        instance, name = lines[at].split()[1].rsplit(":", 1) if lines[at].startswith("*I") else (lines[at].split()[1], "")
        key = (instance, name)
    node = f"{key[0]}:{key[1]}" if key[1] else key[0]

    start = max(n for n in range(at + 1) if lines[n].startswith("*D_NET"))
    end = next(n for n in range(at, len(lines)) if lines[n] == "*END")
    net = lines[start].split()[1]
    cap_end = next(n for n in range(start, end) if lines[n] == "*RES")
    counts = {"cap": 0, "res": 0}
    for n in range(start, end):
        if re.match(r"^\d+ ", lines[n]):
            counts["cap" if n < cap_end else "res"] += 1

    # the driver reaches the old wiring through the detour's last node
    used = [int(found) for n in range(start, end) for found in re.findall(rf"{re.escape(net)}:(\d+)\b", lines[n])]
    detour = [f"{net}:{index}" for index in range(max(used, default=0) + 1, max(used, default=0) + 1 + SEGMENTS)]
    for n in range(cap_end + 1, end):
        fields = lines[n].split()
        lines[n] = " ".join(detour[-1] if field == node else field for field in fields)
    step_ohms = ohms * args.length / SEGMENTS
    step_farads = farads * args.length / SEGMENTS
    caps = [f"{counts['cap'] + index} {name} {step_farads:.6g}" for index, name in enumerate(detour, 1)]
    resistors = [f"{counts['res'] + index} {a} {b} {step_ohms:.6g}"
                 for index, (a, b) in enumerate(zip([node] + detour[:-1], detour), 1)]
    total = float(lines[start].split()[2]) + farads * args.length
    lines[start] = f"*D_NET {net} {total:.6g}"
    lines[end:end] = resistors
    lines[cap_end:cap_end] = caps

    open(args.out, "w").write("\n".join(lines))
    print(f"spef_detour: {args.length:g} um of {args.layer} ({ohms * args.length:.0f} ohm, "
          f"{farads * args.length * 1000:.1f} fF) on net {net} after {instance}/{name}, in {args.out}")


if __name__ == "__main__":
    main()
