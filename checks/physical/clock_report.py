import argparse
import re
import statistics

from common import Failed, need, run, lef_supply_pins
from defread import Layout

parser = argparse.ArgumentParser()
parser.add_argument("--arrivals", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
parser.add_argument("--layout", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--lane-master", default="t1d_lane")
parser.add_argument("--sram-lead", type=float, required=True)
parser.add_argument("--lead-corner", default="slow")
args = parser.parse_args()

SKIPPED = re.compile(r"^sg13g2_(fill|decap)_")


def arrivals(path):
    flops = {}
    srams = {}
    missing = None
    for line in open(need(path)):
        words = line.split()
        if words[0] == "missing" and len(words) == 2:
            missing = int(words[1])
        elif words[0] in ("flop", "sram") and len(words) == 4:
            (flops if words[0] == "flop" else srams).setdefault(words[1], {})[words[2]] = float(words[3])
        else:
            raise Failed(f"{path}: unread line {line.strip()}")
    if missing is None:
        raise Failed(f"{path}: cut short, no count of pins without an arrival")
    if missing:
        raise Failed(f"{path}: {missing} register clock pins have no arrival")
    sram_pins = set(srams.get("clk_core", {}))
    for clock in flops:
        flops[clock] = {pin: time for pin, time in flops[clock].items() if pin not in sram_pins}
    return flops, srams.get("clk_core", {})


def owner(pin):
    match = re.match(r"^(u_lane\d+)/", pin)
    return match.group(1) if match else "top"


def clocks(check, corner, path):
    flops, srams = arrivals(path)
    for clock, pins in sorted(flops.items()):
        if not pins:
            raise Failed(f"{path}: no registers on {clock}")
        times = list(pins.values())
        check.figure(f"insertion_{clock}_{corner}_min_ns", round(min(times), 4))
        check.figure(f"insertion_{clock}_{corner}_mean_ns", round(statistics.mean(times), 4))
        check.figure(f"insertion_{clock}_{corner}_max_ns", round(max(times), 4))
        check.figure(f"skew_{clock}_{corner}_ns", round(max(times) - min(times), 4))
        groups = {}
        for pin, time in pins.items():
            groups.setdefault(owner(pin), []).append(time)
        for group, times in sorted(groups.items()):
            check.note(f"{clock} {corner} {group}: {len(times)} registers, {min(times):.3f} to {max(times):.3f} ns, mean {statistics.mean(times):.3f} ns")

    # each SRAM leads the mean of its own lane's flops
    if not srams:
        raise Failed(f"{path}: no SRAM clock pins")
    core = flops.get("clk_core", {})
    least = None
    for pin, time in srams.items():
        group = owner(pin)
        partners = [value for name, value in core.items() if owner(name) == group]
        lead = statistics.mean(partners) - time
        if least is None or lead < least[0]:
            least = (lead, pin)
    check.figure(f"sram_lead_{corner}_ns", round(least[0], 4))
    check.note(f"{corner}: least SRAM lead at {least[1]}")
    if corner == args.lead_corner and least[0] < args.sram_lead:
        check.miss(f"SRAM lead {least[0]:.3f} ns at {least[1]}, under {args.sram_lead} ns at the {corner} corner")


def utilization(check, level, path, masters):
    layout = Layout(path, sections=("COMPONENTS", "ROWS"))
    scale = layout.units
    if not layout.rows:
        raise Failed(f"{path}: no rows")
    xs, ys, ends = [], [], []
    for words in layout.rows:
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count, step = int(words[7]), float(words[11]) / scale
        xs.append(x)
        ys.append(y)
        ends.append(x + count * step)
    heights = sorted(set(ys))
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    core = (min(xs), min(ys), max(ends), max(ys) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = []
    lanes = []
    for name, (master, place, orient) in layout.components.items():
        if SKIPPED.match(master):
            continue
        if master not in masters:
            raise Failed(f"{path}: no LEF size for {master}")
        width, height = masters[master][:2]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = place[0] / scale, place[1] / scale
        cells.append((x + width / 2, width * height, master))
        if master == args.lane_master:
            lanes.append((x, x + width))
    used = sum(area for _, area, _ in cells)
    check.figure(f"utilization_{level}_pct", round(100 * used / core_area, 2))
    if lanes:
        regions = {
            "west": (core[0], min(start for start, _ in lanes)),
            "lanes": (min(start for start, _ in lanes), max(end for _, end in lanes)),
            "east": (max(end for _, end in lanes), core[2]),
        }
        for region, (left, right) in regions.items():
            area = sum(cell for centre, cell, _ in cells if left <= centre < right)
            check.figure(f"utilization_{level}_{region}_pct", round(100 * area / ((right - left) * (core[3] - core[1])), 2))
            check.note(f"{level} {region} column: x {left:.1f} to {right:.1f} um")


def main(check):
    masters = lef_supply_pins(args.lefs)
    for level, path in args.layout:
        utilization(check, level, path, masters)
    for corner, path in args.arrivals:
        clocks(check, corner, path)


run("clock-report", main)
