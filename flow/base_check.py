#!/usr/bin/env python3
"""Fails unless a file's SHA-256 is the one that a release record gives for it."""
import hashlib
import re
import sys


def recorded(record, name):
    lines = open(record).read().splitlines()
    for index, line in enumerate(lines):
        if re.fullmatch(rf"\s*\* - ``{re.escape(name)}``\s*", line) and index + 1 < len(lines):
            match = re.fullmatch(r"\s*- ``([0-9a-f]{64})``\s*", lines[index + 1])
            if match:
                return match.group(1)
    sys.exit(f"base: {record} gives no SHA-256 for {name}")


def main():
    record, name, path = sys.argv[1:4]
    expected = recorded(record, name)
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if digest != expected:
        sys.exit(f"base: {path} has SHA-256 {digest}, and {record} gives {expected} for {name}")
    print(f"base: {path} is {name} of the record ({digest[:16]})")


if __name__ == "__main__":
    main()
