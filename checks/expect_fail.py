#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: expect_fail.py LOG CHAIN...")
log, expected = sys.argv[1], {int(chain) for chain in sys.argv[2:]}

results = {}
with open(log) as handle:
    for line in handle:
        match = re.match(r"chain +(\d+) .*\b(PASS|FAIL)\b", line)
        if match:
            results[int(match.group(1))] = match.group(2)

failed = {chain for chain, verdict in results.items() if verdict == "FAIL"}
if not results or failed != expected:
    sys.exit(f"{log}: chains {sorted(failed)} failed, expected {sorted(expected)}")
print(f"{log}: chains {sorted(failed)} failed as expected, {len(results) - len(failed)} passed")
