import argparse
import re

from common import Failed, need, run

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--expect", nargs="+", required=True, help="figure names that must be found")
parser.add_argument("--at-least", type=float)
parser.add_argument("--at-most", type=float)
parser.add_argument("--files", nargs="+", required=True)
args = parser.parse_args()


def main(check):
    found = {}
    for path in args.files:
        for line in open(need(path)):
            if line.startswith("FIGURE "):
                words = line.split()
                if len(words) != 3 or not re.match(r"^-?[0-9.]+(e-?\d+)?$", words[2]):
                    raise Failed(f"{path}: unread figure line {line.strip()}")
                found[words[1]] = float(words[2])
    for name in args.expect:
        if name not in found:
            raise Failed(f"no figure {name} in {' '.join(args.files)}")
        value = found[name]
        if args.at_least is not None:
            check.limit(name, value, args.at_least, above_fails=False)
        if args.at_most is not None:
            check.limit(name, value, args.at_most)


run(args.name, main)
