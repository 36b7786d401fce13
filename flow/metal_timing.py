#!/usr/bin/env python3
"""Gathers the metal stage's timing sessions into one report, and fails on a
negative slack or on any session, line or patch pin that it cannot account for."""
import argparse
import os
import re
import sys

NAME = r"(\S+)"
SLACK = r"(-?\d+\.\d+)"
LINES = {
    "SESSION": re.compile(rf"^SESSION {NAME} {NAME}$"),
    "CLOCK": re.compile(rf"^CLOCK {NAME} (\d+\.\d+) ([01])$"),
    "WORST": re.compile(rf"^WORST (setup|hold) {NAME} {NAME} - {SLACK} {NAME} {NAME}$"),
    "PATH": re.compile(rf"^PATH (setup|hold) {NAME} {NAME} {NAME} {SLACK} {NAME} {NAME}$"),
    "NONE": re.compile(rf"^NONE (setup|hold) {NAME} {NAME} {NAME}$"),
    "CONSTANT": re.compile(rf"^CONSTANT {NAME} {NAME} {NAME}$"),
    "END": re.compile(r"^END$"),
}
CHECKS = ("setup", "hold")


def read_session(path, mode, corner, problems):
    session = {"clocks": [], "worst": {}, "paths": [], "none": [], "constant": set()}
    if not os.path.isfile(path):
        problems.append(f"no timing of {mode} at {corner} ({path})")
        return None
    lines = open(path).read().splitlines()
    if not lines or lines[0] != f"SESSION {mode} {corner}":
        problems.append(f"{path} is not the session of {mode} at {corner}")
        return None
    if lines[-1] != "END":
        problems.append(f"{path} ends before its last line")
        return None
    for number, line in enumerate(lines[1:-1], 2):
        tag = line.split(" ", 1)[0]
        match = LINES[tag].match(line) if tag in LINES and tag not in ("SESSION", "END") else None
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        fields = match.groups()
        if tag == "CLOCK":
            session["clocks"].append((fields[0], float(fields[1]), fields[2] == "1"))
            continue
        if tag == "CONSTANT":
            if fields[:2] != (mode, corner):
                problems.append(f"{path}:{number}: a line of another session: {line}")
            else:
                session["constant"].add(fields[2])
            continue
        if fields[1:3] != (mode, corner):
            problems.append(f"{path}:{number}: a line of another session: {line}")
            continue
        if tag == "WORST":
            session["worst"][fields[0]] = (float(fields[3]), fields[4], fields[5])
        elif tag == "PATH":
            session["paths"].append({"check": fields[0], "mode": mode, "corner": corner, "pin": fields[3],
                                     "slack": float(fields[4]), "start": fields[5], "end": fields[6]})
        else:
            session["none"].append((fields[0], fields[3]))
    for check in CHECKS:
        if check not in session["worst"]:
            problems.append(f"{path} has no worst {check} path")
    if not session["clocks"]:
        problems.append(f"{path} names no clock")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    if not os.path.isfile(args.pins):
        problems.append(f"no list of patch pins ({args.pins})")
        pins, constants = [], []
    else:
        pins, constants = [], []
        for line in open(args.pins):
            fields = line.split()
            if len(fields) == 1:
                pins.append(fields[0])
            elif len(fields) == 2 and fields[1] == "constant":
                constants.append(fields[0])
            elif fields:
                problems.append(f"{args.pins}: unparsed line: {line.strip()}")
        if not pins and not constants:
            problems.append(f"{args.pins} lists no pin")

    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            session = read_session(os.path.join(args.sessions, f"{mode}_{corner}.txt"), mode, corner, problems)
            if session:
                sessions[mode, corner] = session

    # every pin looked at in every session, and timed in some mode at each
    # corner; a tie cell's output is only found and seen to be extracted
    for (mode, corner), session in sessions.items():
        for pin in constants:
            if pin not in session["constant"]:
                problems.append(f"tie pin {pin} was not found in {mode} at {corner}")
        seen = {(path["check"], path["pin"]) for path in session["paths"]} | set(session["none"])
        for pin in pins:
            for check in CHECKS:
                if (check, pin) not in seen:
                    problems.append(f"patch pin {pin} has no {check} result in {mode} at {corner}")
    for corner in args.corners:
        for pin in pins:
            for check in CHECKS:
                if not any(path["pin"] == pin and path["check"] == check
                           for (mode, at), session in sessions.items() if at == corner for path in session["paths"]):
                    problems.append(f"patch pin {pin} has no constrained {check} path in any mode at {corner}")

    violations = []
    for (mode, corner), session in sorted(sessions.items()):
        for check in CHECKS:
            if check in session["worst"] and session["worst"][check][0] < 0:
                slack, start, end = session["worst"][check]
                violations.append(f"negative {check} slack {slack:.3f} ns in {mode} at {corner}, {start} -> {end}")
    patch_paths = [path for session in sessions.values() for path in session["paths"]]
    for path in patch_paths:
        if path["slack"] < 0:
            violations.append(f"negative {path['check']} slack {path['slack']:.3f} ns through patch pin {path['pin']} "
                              f"in {path['mode']} at {path['corner']}, {path['start']} -> {path['end']}")

    generated = sorted({name for session in sessions.values() for name, period, is_generated in session["clocks"] if is_generated})
    order = {(mode, corner): index for index, (mode, corner) in
             enumerate((m, c) for m in args.modes for c in args.corners)}

    with open(args.report, "w") as out:
        out.write("Timing of the patched array in every mode, each corner in a session of its own\n")
        out.write("Generated by make metal-array (flow/metal_timing.tcl, flow/metal_timing.py). Slack in ns.\n\n")
        out.write(f"generated clocks: {' '.join(generated) if generated else 'none'}\n\n")

        out.write("worst slack of each mode and corner\n")
        out.write(f"{'mode':<8} {'corner':<6} {'setup':>8} {'hold':>8}  setup path / hold path\n")
        for key in sorted(sessions, key=order.get):
            worst = sessions[key]["worst"]
            setup = worst.get("setup", (float("nan"), "?", "?"))
            hold = worst.get("hold", (float("nan"), "?", "?"))
            out.write(f"{key[0]:<8} {key[1]:<6} {setup[0]:8.3f} {hold[0]:8.3f}  {setup[1]} -> {setup[2]}\n")
            out.write(f"{'':<34}{hold[1]} -> {hold[2]}\n")

        out.write("\ntightest patch path of each mode and corner\n")
        out.write(f"{'check':<6} {'mode':<8} {'corner':<6} {'slack':>8}  {'pin':<36} start -> end\n")
        for check in CHECKS:
            for key in sorted(sessions, key=order.get):
                paths = [path for path in sessions[key]["paths"] if path["check"] == check]
                if paths:
                    path = min(paths, key=lambda p: p["slack"])
                    out.write(f"{check:<6} {key[0]:<8} {key[1]:<6} {path['slack']:8.3f}  {path['pin']:<36} "
                              f"{path['start']} -> {path['end']}\n")

        out.write("\npatch paths, the worst to each end point through each pin\n")
        out.write(f"{'check':<6} {'mode':<8} {'corner':<6} {'slack':>8}  {'pin':<36} start -> end\n")
        for path in sorted(patch_paths, key=lambda p: (p["check"] != "setup", p["slack"], order[p["mode"], p["corner"]], p["pin"], p["end"])):
            out.write(f"{path['check']:<6} {path['mode']:<8} {path['corner']:<6} {path['slack']:8.3f}  {path['pin']:<36} "
                      f"{path['start']} -> {path['end']}\n")

        unconstrained = sorted((check, mode, corner, pin) for (mode, corner), session in sessions.items()
                               for check, pin in session["none"])
        if unconstrained:
            out.write("\npatch pins without a constrained path\n")
            for check, mode, corner, pin in unconstrained:
                out.write(f"{check:<6} {mode:<8} {corner:<6} {pin}\n")

        if constants:
            out.write("\ntie pins of the patch, constant in every mode\n")
            for pin in sorted(constants):
                out.write(f"{pin}\n")

        out.write("\n")
        for line in problems + violations:
            out.write(f"FAIL {line}\n")
        out.write(f"result: {'FAIL' if problems or violations else 'pass'}\n")

    for line in problems:
        print(f"metal-timing: cannot decide: {line}")
    for line in violations[:20]:
        print(f"metal-timing: {line}")
    if len(violations) > 20:
        print(f"metal-timing: {len(violations) - 20} more violations in {args.report}")
    if problems or violations:
        print(f"metal-timing: FAIL, see {args.report}")
        return 1
    for key in sorted(sessions, key=order.get):
        worst = sessions[key]["worst"]
        print(f"metal-timing: {key[0]:<8} {key[1]:<5} setup {worst['setup'][0]:7.3f} ns, hold {worst['hold'][0]:7.3f} ns")
    print(f"metal-timing: {len(patch_paths)} patch paths, none negative, and {len(constants)} tie pins; report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
