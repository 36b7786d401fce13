#!/usr/bin/env python3
import glob
import os
import sys

COUNT = 10
MODES = ("func", "shift", "bist", "capture")


def fail(text):
    print(f"worst_paths: {text}")
    sys.exit(1)


def signoff_rows(path):
    rows = {"max": [], "min": []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"{path}: short slack line: {line.strip()}")
            side, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check in ("setup", "hold"):
                rows[side].append((slack, check, endpoint, startpoint))
    if not rows["max"] or not rows["min"]:
        fail(f"{path}: no setup or no hold endpoints")
    return rows


def print_table(title, rows):
    print(title)
    print()
    print("::")
    print()
    for slack, check, endpoint, startpoint in sorted(rows)[:COUNT]:
        start = f"  <-  {startpoint}" if startpoint else ""
        print(f"    {slack:8.3f}  {check:5s}  {endpoint}{start}")
    print()


def signoff(levels):
    for out in levels:
        level = os.path.basename(os.path.normpath(out))
        for mode in MODES:
            corners = sorted(glob.glob(os.path.join(out, "timing", mode, "*", "sta.tsv")))
            picked = [c for c in corners if "/slow_" in c or "/fast_" in c]
            if len(picked) != 2:
                fail(f"{out}: mode {mode} has {len(picked)} slow and fast tables")
            for table in picked:
                corner = os.path.basename(os.path.dirname(table))
                rows = signoff_rows(table)
                print_table(f"{level}, {mode}, {corner}, setup", rows["max"])
                print_table(f"{level}, {mode}, {corner}, hold", rows["min"])


def flat(folder):
    for mode in MODES:
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"{mode}_{corner}.txt")
            if not os.path.isfile(path):
                fail(f"missing {path}")
            text = open(path).read()
            for name in ("setup", "hold"):
                start = text.find(f"WORST {name}\n")
                end = text.find("END WORST", start)
                if start < 0 or end < 0:
                    fail(f"{path}: no list of worst {name} endpoints")
                rows = []
                for line in text[start:end].splitlines()[1:]:
                    # endpoint, its cell or direction, required, actual, slack and a flag
                    fields = line.split()
                    if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
                        rows.append((float(fields[-2]), name, fields[0], ""))
                if not rows:
                    fail(f"{path}: the list of worst {name} endpoints is empty")
                print_table(f"flat, {mode}, {corner}, {name}", rows)


if len(sys.argv) < 3 or sys.argv[1] not in ("signoff", "flat"):
    fail("usage: worst_paths.py signoff LEVEL_OUT... | flat FLAT_TIMING_DIR")
if sys.argv[1] == "signoff":
    signoff(sys.argv[2:])
else:
    flat(sys.argv[2])
