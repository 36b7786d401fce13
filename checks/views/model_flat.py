import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "physical"))
from common import Failed, need, run  # noqa: E402
import liberty  # noqa: E402

GROUPS = ("cs", "coef", "ahb", "scan")
TRANSITIONS = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
LOADS = ("total_output_net_capacitance",)


def at_corner(axes, values, path):
    """The table's value with every transition at 0 and the load at its first index, and that load."""
    row, column, load = 0, 0, 0.0
    for number, (variable, index) in enumerate(axes):
        if variable in TRANSITIONS:
            if index[0] != 0.0:
                raise Failed(f"{path}: the table's {variable} starts at {index[0]}, not 0")
        elif variable in LOADS:
            load = index[0]
        else:
            raise Failed(f"{path}: a table indexed by {variable}")
    return values[row][column], load


def arcs(path):
    """{(port, clock, figure): (value, load)} for the grouped ports, figure one of setup and hold
    (input requirements) or late and early (clock to output); the grouped ports without arcs;
    and the arcs of other kinds."""
    library = liberty.parse(path)
    found = {}
    bare = []
    skipped = []

    def add(key, value, load, choose):
        if key in found:
            value = choose(value, found[key][0])
        found[key] = (value, load)

    for pin in liberty.pins(library):
        name = pin.args[0]
        if not name.split("_")[0] in GROUPS:
            continue
        timed = 0
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                tables = [group for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint")]
            elif kind == "rising_edge":
                tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
            else:
                skipped.append(f"{name} {kind} from {clock}")
                continue
            if not tables:
                raise Failed(f"{path}: {name} has a {kind} arc without tables")
            points = [at_corner(*liberty.table(library, group), path) for group in tables]
            values = [point[0] for point in points]
            timed += 1
            if kind == "setup_rising":
                add((name, clock, "setup"), max(values), 0.0, max)
            elif kind == "hold_rising":
                add((name, clock, "hold"), max(values), 0.0, max)
            else:
                # the load axis counts the pin's own capacitance, which the flat run has in its wires
                own = float(pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", "0")))
                load = max(point[1] for point in points) - own
                if load < -1e-5:
                    raise Failed(f"{path}: the tables of {name} start below the pin's own capacitance")
                load = max(load, 0.0)
                # a writer may give early and late delays in separate arcs
                add((name, clock, "early"), min(values), load, min)
                add((name, clock, "late"), max(values), load, max)
        if not timed:
            bare.append((name, pin.attributes.get("direction", "")))
    return found, bare, skipped


def derates(path):
    """The mode's early and late cell derates, which a session applies to the model's delay arcs as to any cell."""
    found = {}
    for line in open(need(path)):
        match = re.match(r"^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise Failed(f"{path}: no early and late cell derates")
    return found


def ports_command(args):
    def body(check):
        found, bare, skipped = arcs(args.lib)
        for text in skipped:
            check.note(f"not compared: {text}")
        entries = sorted({(port, clock, "output" if figure in ("late", "early") else "input", load)
                          for (port, clock, figure), (value, load) in found.items()})
        by_port = {}
        for port, clock, direction, load in entries:
            by_port.setdefault(port, set()).add(clock)
        for port, clocks in by_port.items():
            if len(clocks) > 1:
                raise Failed(f"{port} has arcs to {' and '.join(sorted(clocks))}; the flat run gives a port one clock")
        with open(args.out, "w") as out:
            for port, clock, direction, load in entries:
                out.write(f"{port} {direction} {clock} {load}\n")
            # ports that the model leaves without arcs are timed flat against every clock
            for port, direction in bare:
                if direction not in ("input", "output"):
                    raise Failed(f"{port} has direction {direction!r}")
                out.write(f"{port} {direction} - 0\n")
        check.figure("model_ports", len(entries))
        check.figure("bare_ports", len(bare))

        # the mode's constraints without the port budgets, drivers, loads and uncertainty
        text = open(need(args.sdc)).read().replace("\\\n", " ")
        dropped = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
                   "set_clock_uncertainty", "set_input_transition")
        kept = [line for line in text.splitlines() if not line.startswith(dropped)]
        with open(args.check_sdc, "w") as out:
            out.write("\n".join(kept) + "\n")
    run("model-ports", body)


def compare_command(args):
    def body(check):
        found, _, _ = arcs(args.lib)
        factor = derates(args.sdc)
        found = {key: (value * factor.get(key[2], 1.0), load) for key, (value, load) in found.items()}
        flat = {}
        for line in open(need(args.flat)):
            words = line.split()
            if not words or words[0] != "FLAT":
                continue
            if len(words) != 5 or not re.match(r"^(-?[0-9.]+(?:e-?[0-9]+)?|none)$", words[4]):
                raise Failed(f"{args.flat}: unread line {line.strip()}")
            flat[(words[1], words[2], words[3])] = None if words[4] == "none" else float(words[4])
        if not flat:
            raise Failed(f"{args.flat} holds no flat figures")
        for (port, clock, figure), value in sorted(flat.items()):
            if clock != "-":
                continue
            if figure != "open":
                raise Failed(f"{args.flat}: {port} has a {figure} figure without a clock")
            if value is None:
                check.note(f"{port}: no arc in the model and no path in flat timing")
            else:
                check.miss(f"{port}: no arc in the model, and flat timing finds a path with slack {value:.4f}")
        flat = {key: value for key, value in flat.items() if key[1] != "-"}

        rows = {}
        for key, (model, load) in sorted(found.items()):
            port, clock, figure = key
            if key not in flat:
                raise Failed(f"the flat run has no {figure} figure for {port}")
            if flat[key] is None:
                check.miss(f"{port} {figure}: the model has an arc to {clock}, flat timing finds no path")
                continue
            difference = model - flat[key]
            group = port.split("_")[0]
            row = rows.setdefault((group, figure), {"ports": 0, "model": [], "flat": [], "worst": 0.0, "port": ""})
            row["ports"] += 1
            row["model"].append(model)
            row["flat"].append(flat[key])
            if abs(difference) >= abs(row["worst"]):
                row["worst"], row["port"] = difference, port
            if abs(difference) > args.bound:
                check.miss(f"{port} {figure} to {clock}: model {model:.4f}, flat {flat[key]:.4f} ns, difference {difference:+.4f}")
        for key in flat:
            if key not in found:
                check.miss(f"{key[0]} {key[2]} to {key[1]}: timed flat, and the model has no arc")

        # requirements and late delays at their largest, early delays at their smallest
        print(f"{'group':6s} {'figure':6s} {'ports':>5s} {'model':>8s} {'flat':>8s} {'largest difference':>20s}")
        for (group, figure), row in sorted(rows.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1])):
            pick = min if figure == "early" else max
            print(f"{group:6s} {figure:6s} {row['ports']:5d} {pick(row['model']):8.4f} {pick(row['flat']):8.4f} "
                  f"{row['worst']:+9.4f} {row['port']}")
            check.figure(f"{args.label}_{group}_{figure}_model_ns", pick(row["model"]))
            check.figure(f"{args.label}_{group}_{figure}_flat_ns", pick(row["flat"]))
            check.figure(f"{args.label}_{group}_{figure}_difference_ns", row["worst"])
        if not rows:
            raise Failed("no arc was compared")
    run(f"model-flat {args.label}", body)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
ports = commands.add_parser("ports")
ports.add_argument("--lib", required=True)
ports.add_argument("--sdc", required=True, help="the mode's written SDC")
ports.add_argument("--out", required=True)
ports.add_argument("--check-sdc", required=True)
compare = commands.add_parser("compare")
compare.add_argument("--lib", required=True)
compare.add_argument("--sdc", required=True, help="the mode's written SDC, for its derates")
compare.add_argument("--flat", required=True)
compare.add_argument("--bound", type=float, required=True, help="ns")
compare.add_argument("--label", required=True)
arguments = parser.parse_args()
{"ports": ports_command, "compare": compare_command}[arguments.command](arguments)
