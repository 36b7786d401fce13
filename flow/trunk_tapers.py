"""Blockages for the stretches of clock trunk that the router drew at minimum width away
from their pins.

Reads what the own check clock-trunks printed for a routed DEF and writes, for each of
its misses of a stray taper, one line: net layer xmin ymin xmax ymax, in um. The
rectangle covers the tapered segment less the check's reach at each end, widened by the
given half-width across it. The repair after routing blocks these stretches on their
layer and routes the nets again, so that the trunk leaves its pin on another layer. The
check's verdict line must be there, and every miss must be a stray taper.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the check's printed output")
parser.add_argument("--half-width", type=float, required=True, help="um blocked on either side of the wire")
args = parser.parse_args()

STRAY = re.compile(r"MISS \S+ (\S+): [\d.]+ um of (\S+) tapered to [\d.]+ um from \(([-\d.]+), ([-\d.]+)\) "
                   r"to \(([-\d.]+), ([-\d.]+)\), beyond ([\d.]+) um of every pin on the net")
lines = open(args.report).read().splitlines()
if not any(re.match(r"clock-trunks: (PASS|FAIL)", line) for line in lines):
    sys.exit(f"trunk_tapers: {args.report} holds no verdict of the check")
half = args.half_width
for line in lines:
    if not line.startswith("MISS"):
        continue
    found = STRAY.match(line)
    if found is None:
        sys.exit(f"trunk_tapers: a miss that is not a stray taper: {line}")
    net, layer = found.group(1), found.group(2)
    x1, y1, x2, y2, reach = (float(found.group(index)) for index in range(3, 8))
    (x1, y1), (x2, y2) = sorted([(x1, y1), (x2, y2)])
    if x1 == x2:
        box = (x1 - half, y1 + reach, x1 + half, y2 - reach)
    elif y1 == y2:
        box = (x1 + reach, y1 - half, x2 - reach, y1 + half)
    else:
        sys.exit(f"trunk_tapers: a taper that is not one straight segment: {line}")
    if box[0] >= box[2] or box[1] >= box[3]:
        box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    print(net, layer, *(f"{value:.3f}" for value in box))
