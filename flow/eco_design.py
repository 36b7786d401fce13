#!/usr/bin/env python3
"""Writes the design description of a change in metal: the design's own, with
its RTL and testbench read from the patched copy."""
import json
import os
import sys


def main():
    design, copy, out = sys.argv[1:4]
    description = json.load(open(design))
    for files in (description["files"], description["bench"]["files"]):
        for index, path in enumerate(files):
            moved = os.path.join(copy, path)
            if not os.path.isfile(moved):
                sys.exit(f"eco_design: {moved} is not in the patched copy")
            files[index] = moved
    with open(out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {out} reads {len(description['files'])} RTL files from {copy}")


if __name__ == "__main__":
    main()
