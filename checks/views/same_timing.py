import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "physical"))
from common import Failed, need, run  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the written SDC")
parser.add_argument("--written", required=True, help="figures timed with the written SDC alone")
parser.add_argument("--original", required=True, help="figures timed with the mode's own files")
parser.add_argument("--tolerance", type=float, help="ns")
parser.add_argument("--record", action="store_true", help="give the largest difference and hold it to no bound")
args = parser.parse_args()


def figures(path):
    found = {}
    for line in open(need(path)):
        if not line.startswith("FIGURE "):
            continue
        words = line.split()
        if len(words) != 3 or not re.match(r"^(-?[0-9.]+|none)$", words[2]):
            raise Failed(f"{path}: unread figure line {line.strip()}")
        found[words[1]] = None if words[2] == "none" else float(words[2])
    if not found:
        raise Failed(f"{path} holds no figures")
    return found


def main(check):
    # nothing may come from outside the file
    for number, line in enumerate(open(need(args.sdc)), 1):
        text = line.strip()
        if re.match(r"^(source|read_sdc|package|load)\b", text) or "sdc.tcl" in text or "info script" in text:
            check.miss(f"{args.sdc}:{number} reads another file: {text}")

    if (args.tolerance is None) == (not args.record):
        raise Failed("give either --tolerance or --record")
    written = figures(args.written)
    original = figures(args.original)
    largest = 0.0
    for name in sorted(set(written) | set(original)):
        if name not in written or name not in original:
            check.miss(f"{name} is timed in only one of the two runs")
            continue
        a, b = original[name], written[name]
        if (a is None) != (b is None):
            check.miss(f"{name}: {a} with the mode's files, {b} with the written SDC")
            continue
        if a is None:
            check.note(f"{name}: no paths in either")
            continue
        print(f"{name:28s} {a:9.4f} {b:9.4f} {b - a:+.4f}")
        largest = max(largest, abs(b - a))
        if not args.record and abs(b - a) > args.tolerance + 1e-9:
            check.miss(f"{name} differs by {b - a:+.4f} ns")
    check.figure("largest_difference_ns", largest)


run("same-timing", main)
