import argparse
import csv
import json
import os

from common import Failed, estimates, hardened_power, need, run, signoff_run

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "SHARE_PCT"), required=True)
parser.add_argument("--total", type=float, required=True)
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("LEVEL", "FACTOR"),
                    help="multiplies a level's drop, which is linear in its current")
parser.add_argument("--macro-power", nargs=3, metavar=("MACRO", "TOP", "CONFIG"),
                    help="the top's configuration must count at least the macro's own sign-off power")
args = parser.parse_args()


def voltages(path):
    values = []
    with open(need(path)) as table:
        reader = csv.reader(table)
        head = next(reader)
        for column in ("Instance", "Layer", "X location", "Y location", "Voltage"):
            if column not in head:
                raise Failed(f"{path}: no {column} column in {head}")
        columns = [head.index(column) for column in ("Instance", "Layer", "X location", "Y location", "Voltage")]
        for line, row in enumerate(reader, 2):
            try:
                name, layer, x, y, volts = (row[column] for column in columns)
                values.append((float(volts), name, layer, float(x), float(y)))
            except (IndexError, ValueError):
                raise Failed(f"{path}: line {line} unread")
    if not values:
        raise Failed(f"{path}: no pins")
    return values


def main(check):
    power, ground = args.nets
    supply = args.supply
    scales = {level: float(factor) for level, factor in args.scale}
    for level in scales:
        if level not in [name for name, _share in args.level]:
            raise Failed(f"--scale names {level}, which is not judged")
    total = 0.0
    rails = {power: 0.0, ground: 0.0}
    missing = []
    for level, share in args.level:
        try:
            folder = signoff_run(level, [f"ir/{power}.voltage.csv", f"ir/{ground}.voltage.csv"], check)
        except Failed as fault:
            check.miss(f"{level} cannot be judged: {fault}")
            missing.append(level)
            continue
        scale = scales.get(level, 1.0)
        if scale != 1.0:
            check.figure(f"ir_scale_{level}", scale)

        # worst pin of each rail
        high = min(voltages(os.path.join(folder, f"ir/{power}.voltage.csv")))
        low = max(voltages(os.path.join(folder, f"ir/{ground}.voltage.csv")))
        worst = {power: ((supply - high[0]) / supply * 100, high), ground: (low[0] / supply * 100, low)}
        for net, (drop, (_volts, name, layer, x, y)) in worst.items():
            check.figure(f"ir_drop_pct_{level}_{net}", round(drop * scale, 4))
            check.note(f"{level} {net}: worst at {name} on {layer} ({x:.2f}, {y:.2f})")
            rails[net] += drop * scale
        drop = max(value for value, _pin in worst.values())
        check.limit(f"ir_drop_pct_{level}", round(drop * scale, 4), float(share))
        total += drop * scale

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

        if args.macro_power and level == args.macro_power[1]:
            hardened_power(check, args.macro_power[0], args.macro_power[2], folder)
    if args.macro_power and args.macro_power[1] not in [name for name, _share in args.level]:
        raise Failed(f"--macro-power names the top {args.macro_power[1]}, which is not judged")

    if missing:
        check.miss(f"no total without {' '.join(missing)}")
    else:
        # each rail's levels add, and the judged total takes the worse rail of each level
        for net, drop in rails.items():
            check.limit(f"ir_drop_pct_total_{net}", round(drop, 4), args.total)
        check.limit("ir_drop_pct_total", round(total, 4), args.total)


run("ir-total", main)
