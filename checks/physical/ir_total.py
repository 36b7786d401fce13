import argparse
import csv
import json
import os

from common import Failed, estimates, need, run, signoff_run

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "SHARE_PCT"), required=True)
parser.add_argument("--total", type=float, required=True)
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
args = parser.parse_args()


def voltages(path):
    values = []
    with open(need(path)) as table:
        reader = csv.reader(table)
        head = next(reader)
        if "Voltage" not in head:
            raise Failed(f"{path}: no Voltage column in {head}")
        column = head.index("Voltage")
        for line, row in enumerate(reader, 2):
            try:
                values.append(float(row[column]))
            except (IndexError, ValueError):
                raise Failed(f"{path}: line {line} unread")
    if not values:
        raise Failed(f"{path}: no pins")
    return values


def main(check):
    power, ground = args.nets
    total = 0.0
    missing = []
    for level, share in args.level:
        try:
            folder = signoff_run(level, [f"ir/{power}.voltage.csv", f"ir/{ground}.voltage.csv"], check)
        except Failed as fault:
            check.miss(f"{level} cannot be judged: {fault}")
            missing.append(level)
            continue

        high = voltages(os.path.join(folder, f"ir/{power}.voltage.csv"))
        low = voltages(os.path.join(folder, f"ir/{ground}.voltage.csv"))
        supply = args.supply
        drops = {power: (supply - min(high)) / supply * 100, ground: max(low) / supply * 100}
        for net, drop in drops.items():
            check.figure(f"ir_drop_pct_{level}_{net}", round(drop, 4))
        drop = max(drops.values())
        check.limit(f"ir_drop_pct_{level}", round(drop, 4), float(share))
        total += drop

        # the sign-off figure, where the run wrote one, and what it left out
        report = os.path.join(folder, "report.json")
        if os.path.isfile(report):
            checks = json.load(open(report)).get("checks", {})
            figure = checks.get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
            if figure is not None:
                check.note(f"{level}: sign-off gives {figure:.4f} %")
                if abs(figure - drop) > 0.01 * max(figure, drop) + 1e-4:
                    check.miss(f"{level}: drop {drop:.4f} % from the voltages, {figure:.4f} % in {report}")
        estimates(folder, check)
    if missing:
        check.miss(f"no total without {' '.join(missing)}")
    else:
        check.limit("ir_drop_pct_total", round(total, 4), args.total)


run("ir-total", main)
