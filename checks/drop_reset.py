#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_reset.py SOURCE REGISTER OUT")
source, register, out_path = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)

# the register's first assignment inside a reset branch
assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=")
in_reset = False
for number, line in enumerate(lines):
    if re.search(r"if\s*\(\s*!\s*rst\w*\s*\)", line):
        in_reset = True
    elif re.search(r"\belse\b", line):
        in_reset = False
    elif in_reset and assignment.match(line):
        del lines[number]
        break
else:
    sys.exit(f"{source}: no reset of {register}")

with open(out_path, "w") as handle:
    handle.writelines(lines)
print(f"{out_path}: reset of {register} removed from line {number + 1}")
