#!/usr/bin/env python3
"""Counts the logic cells of a final netlist by family, for sizing the spare groups."""
import re
import sys
from collections import Counter

FAMILIES = [
    ("inverter", r"inv"),
    ("NAND", r"nand\d+b?"),
    ("NOR", r"nor\d+b?"),
    ("AND-OR-invert and OR-AND-invert", r"a\d+oi|o\d+ai"),
    ("AND-OR", r"a\d+o"),
    ("AND and OR", r"and\d+|or\d+"),
    ("XOR and XNOR", r"xor\d+|xnor\d+"),
    ("2-to-1 mux", r"mux2"),
    ("buffer", r"buf"),
    ("scan flip-flop with reset", r"sdfrbpq"),
    ("other flip-flop", r"dfrbpq|dllrq"),
]
LEFT_OUT = r"fill|decap|antennanp|tiehi|tielo|dlygate\w*|slgcp|lgcp"


def family(master):
    kind = re.sub(r"^sg13g2_", "", master)
    kind = re.sub(r"_\d+$", "", kind)
    if re.fullmatch(LEFT_OUT, kind):
        return None
    for name, pattern in FAMILIES:
        if re.fullmatch(pattern, kind):
            return name
    return "other"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gate_mix.py NETLIST [SPARE_PREFIX]")
    spare_prefix = sys.argv[2] if len(sys.argv) > 2 else "spare_"
    counts = Counter()
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", open(sys.argv[1]).read(), re.M):
        if name.startswith(spare_prefix):
            continue
        kind = family(master)
        if kind:
            counts[kind] += 1
    if not counts:
        sys.exit(f"gate_mix: no cells read from {sys.argv[1]}")
    gates = sum(count for kind, count in counts.items() if "flip-flop" not in kind and kind != "buffer")
    flops = sum(count for kind, count in counts.items() if "flip-flop" in kind)
    print(f"{'family':34s} {'cells':>7s} {'of gates':>9s}")
    for name, _ in FAMILIES + [("other", None)]:
        if counts[name]:
            share = f"{100.0 * counts[name] / gates:8.1f}%" if "flip-flop" not in name and name != "buffer" else ""
            print(f"{name:34s} {counts[name]:7d} {share:>9s}")
    print(f"gates {gates}, flip-flops {flops}, gates per flip-flop {gates / max(flops, 1):.1f}")


if __name__ == "__main__":
    main()
