import argparse
import csv
import os
import re

from common import Failed, need, run, signoff_run

parser = argparse.ArgumentParser()
parser.add_argument("--idle", required=True, help="power report of the idle run on the flat design")
parser.add_argument("--vcd", required=True)
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--share", type=float, required=True)
parser.add_argument("--least-annotated", type=float, default=0.95)
args = parser.parse_args()

MACROS = re.compile(r"^(RM_IHPSG13_|t1d_lane$)")


def cell_power(folder, check):
    """Standard-cell power of a sign-off workload run, in watts, from its instance table."""
    path = need(os.path.join(folder, "power/instances.tsv"))
    total = 0.0
    rows = 0
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames[:2] != ["instance", "cell"] or "total_w" not in reader.fieldnames:
            raise Failed(f"{path}: unknown columns {reader.fieldnames}")
        for row in reader:
            rows += 1
            if not MACROS.match(row["cell"]):
                total += float(row["total_w"])
    if rows == 0:
        raise Failed(f"{path}: no instances")
    return total


def unknown_at_start(path):
    """Signals that are still unknown when the dump starts."""
    unknown = 0
    total = 0
    inside = False
    for line in open(need(path)):
        if line.startswith("$dumpvars"):
            inside = True
            continue
        if inside:
            if line.startswith("$end"):
                break
            total += 1
            if line[0] in "xX" or (line[0] == "b" and "x" in line.split()[0]):
                unknown += 1
    if total == 0:
        raise Failed(f"{path}: no initial values")
    return unknown, total


def main(check):
    text = open(need(args.idle)).read()
    groups = dict((name, float(value)) for name, value in re.findall(r"^POWER (\w+) (\S+)$", text, re.M))
    for name in ("Total", "Macro", "Pad"):
        if name not in groups:
            raise Failed(f"{args.idle}: no {name} power")
    match = re.search(r"^vcd\s+(\d+)\s*$\s*^unannotated\s+(\d+)", text, re.M)
    if not match:
        raise Failed(f"{args.idle}: no activity annotation counts")
    annotated, left = int(match.group(1)), int(match.group(2))
    share = annotated / max(1, annotated + left)
    check.figure("idle_annotated_pct", round(100 * share, 2))
    if share < args.least_annotated:
        check.miss(f"only {100 * share:.1f} % of the pins have the idle run's activity")
    unknown, signals = unknown_at_start(args.vcd)
    check.note(f"{unknown} of {signals} signals are unknown when the idle dump starts (registers without reset hold X and do not toggle)")

    idle = groups["Total"] - groups["Macro"] - groups["Pad"]
    check.figure("idle_cell_power_mw", round(idle * 1e3, 4))
    check.figure("idle_macro_power_mw", round(groups["Macro"] * 1e3, 4))

    lane = cell_power(signoff_run("t1d_lane", ["power/instances.tsv"], check), check)
    top = cell_power(signoff_run("t1d_array", ["power/instances.tsv"], check), check)
    full = top + args.lanes * lane
    check.figure("full_load_lane_cell_power_mw", round(lane * 1e3, 4))
    check.figure("full_load_top_cell_power_mw", round(top * 1e3, 4))
    check.figure("full_load_cell_power_mw", round(full * 1e3, 4))
    check.note(f"full load counts the lane's own workload run {args.lanes} times, as sign-off counts each copy")
    check.limit("idle_share_pct", round(100 * idle / full, 3), 100 * args.share)


run("idle-power", main)
