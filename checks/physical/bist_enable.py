import argparse
import fnmatch
import os
import re

from common import Failed, need, run

parser = argparse.ArgumentParser()
parser.add_argument("--sessions", required=True, help="folder of SCOPE_MODE_CORNER.txt")
parser.add_argument("--scopes", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--clock", required=True, help="NAME=PERIOD of the core clock")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--srams", type=int, required=True, help="SRAM BIST_EN pins in a lane")
parser.add_argument("--gates", type=int, required=True, help="clock gates in a lane")
parser.add_argument("--sequencer", required=True, help="pattern of the BIST sequencer's bist_en register")
args = parser.parse_args()

NAME = r"(\S+)"
SLACK = r"(-?\d+\.\d+|none)"
LINES = {
    "CLOCK": re.compile(rf"^CLOCK {NAME} (\d+\.\d+)$"),
    "PATH": re.compile(rf"^PATH (enable|sram|gate|sequencer) (setup|hold) {NAME} {NAME} {SLACK}$"),
    "REACHES": re.compile(rf"^REACHES (\S*) {NAME}$"),
    "SRAM": re.compile(rf"^SRAM (\S*) {NAME} (\d+)$"),
    "GATE": re.compile(rf"^GATE (\S*) {NAME} (\d+)$"),
    "DRIVER": re.compile(rf"^DRIVER {NAME} {NAME}$"),
    "LANE": re.compile(rf"^LANE {NAME} (\d+)$"),
    "SEQUENCER": re.compile(rf"^SEQUENCER {NAME} {NAME}$"),
}
CHECKS = ("setup", "hold")


def cell_of(pin):
    return pin.rpartition("/")[0]


def read(path, scope, mode, corner):
    lines = open(need(path)).read().splitlines()
    if not lines or lines[0] != f"SESSION {scope} {mode} {corner}":
        raise Failed(f"{path} is not the session of {scope} in {mode} at {corner}")
    if lines[-1] != "END":
        raise Failed(f"{path} ends before its last line")
    session = {"clocks": {}, "paths": [], "reaches": {}, "srams": {}, "gates": {}, "drivers": {}, "lanes": {}, "sequencers": {}}
    for number, line in enumerate(lines[1:-1], 2):
        tag = line.split(" ", 1)[0]
        match = LINES[tag].match(line) if tag in LINES else None
        if not match:
            raise Failed(f"{path}:{number}: unread line {line}")
        fields = match.groups()
        if tag == "CLOCK":
            session["clocks"][fields[0]] = float(fields[1])
        elif tag == "PATH":
            kind, check, start, end, slack = fields
            session["paths"].append((kind, check, start, end, None if slack == "none" else float(slack)))
        elif tag == "REACHES":
            session["reaches"].setdefault(fields[0], set()).add(fields[1])
        elif tag in ("SRAM", "GATE"):
            session[tag.lower() + "s"].setdefault(fields[0], {})[fields[1]] = int(fields[2])
        elif tag == "DRIVER":
            session["drivers"].setdefault(fields[0], []).append(fields[1])
        elif tag == "LANE":
            session["lanes"][fields[0]] = int(fields[1])
        else:
            session["sequencers"].setdefault(fields[0], []).append(fields[1])
    return session


def timed(check, label, session, kind, start, end):
    """Both checks of one segment, each found, constrained and met."""
    worst = {}
    for check_kind in CHECKS:
        slacks = [slack for each, side, first, last, slack in session["paths"]
                  if each == kind and side == check_kind and first == start and last == end]
        if not slacks:
            check.miss(f"{label}: no {check_kind} path from {start} to {end}")
        elif None in slacks:
            check.miss(f"{label}: {start} to {end} is unconstrained in {check_kind}")
        else:
            worst[check_kind] = min(slacks)
            if worst[check_kind] < 0:
                check.miss(f"{label}: {check_kind} slack {worst[check_kind]:.3f} ns from {start} to {end}")
    return worst


def lane(check, label, session, prefix, starts, worst):
    """The lane's bist_en into every end point it reaches, and on into the SRAMs and the clock gates."""
    reached = session["reaches"].get(prefix, set())
    if not reached:
        check.miss(f"{label}: bist_en of {prefix or 'the lane'} reaches no end point")
    for end in sorted(reached):
        for start in starts:
            record(worst, "enable", timed(check, label, session, "enable", start, end))
    reached_cells = {cell_of(end) for end in reached}

    for kind, plural, expected in (("sram", "srams", args.srams), ("gate", "gates", args.gates)):
        pins = session[plural].get(prefix, {})
        if len(pins) != expected:
            check.miss(f"{label}: {len(pins)} {'SRAM BIST_EN pins' if kind == 'sram' else 'clock gates'} "
                       f"in {prefix or 'the lane'}, not {expected}")
        for pin, count in sorted(pins.items()):
            drivers = session["drivers"].get(pin, [])
            if count != 1 or len(drivers) != 1:
                check.miss(f"{label}: {pin} has {count} registers ahead of it{' that bist_en feeds' if kind == 'gate' else ''}, not one")
                continue
            if drivers[0] not in reached_cells:
                check.miss(f"{label}: {drivers[0]} drives {pin} but bist_en does not reach it")
            for each, side, start, end, slack in session["paths"]:
                if each == kind and end == pin:
                    starts_here = start
                    break
            else:
                check.miss(f"{label}: no path into {pin}")
                continue
            record(worst, kind, timed(check, label, session, kind, starts_here, pin))


def record(worst, kind, found):
    for check_kind, slack in found.items():
        key = (kind, check_kind)
        worst[key] = min(worst.get(key, slack), slack)


def main(check):
    name, _, period = args.clock.partition("=")
    table = []
    for scope in args.scopes:
        for mode in args.modes:
            for corner in args.corners:
                label = f"{scope} {mode} {corner}"
                session = read(os.path.join(args.sessions, f"{scope}_{mode}_{corner}.txt"), scope, mode, corner)
                if name not in session["clocks"]:
                    raise Failed(f"{label}: no clock {name}")
                if abs(session["clocks"][name] - float(period)) > 1e-4:
                    check.miss(f"{label}: {name} has a period of {session['clocks'][name]} ns, not the core clock's {period} ns")
                worst = {}
                if scope == "t1d_lane":
                    lane(check, label, session, "", ["bist_en"], worst)
                else:
                    if len(session["lanes"]) != args.lanes:
                        check.miss(f"{label}: {len(session['lanes'])} lanes, not {args.lanes}")
                    for instance, count in sorted(session["lanes"].items()):
                        starts = session["sequencers"].get(instance, [])
                        if count != 1 or len(starts) != 1 or not fnmatch.fnmatchcase(starts[0], args.sequencer):
                            check.miss(f"{label}: {instance}/bist_en is driven by {' '.join(starts) or 'no register'}, "
                                       f"not by the sequencer's register alone ({args.sequencer})")
                            continue
                        launch = [start for kind, side, start, end, slack in session["paths"]
                                  if kind in ("sequencer", "enable") and cell_of(start) == starts[0]]
                        if not launch:
                            check.miss(f"{label}: no path from {starts[0]} into {instance}")
                            continue
                        if scope == "t1d_array":
                            record(worst, "sequencer", timed(check, label, session, "sequencer", launch[0], f"{instance}/bist_en"))
                        else:
                            lane(check, label, session, f"{instance}/", [launch[0]], worst)
                for (kind, check_kind), slack in sorted(worst.items()):
                    check.figure(f"bist_enable_{check_kind}_{kind}_{scope}_{mode}_{corner}", slack)
                table.append((label, worst))

    print(f"{'session':<24} {'segment':<10} {'setup':>8} {'hold':>8}")
    for label, worst in table:
        for kind in ("sequencer", "enable", "sram", "gate"):
            if (kind, "setup") in worst or (kind, "hold") in worst:
                setup = worst.get((kind, "setup"))
                hold = worst.get((kind, "hold"))
                print(f"{label:<24} {kind:<10} {setup if setup is None else format(setup, '8.3f'):>8} "
                      f"{hold if hold is None else format(hold, '8.3f'):>8}")


run("bist-enable", main)
