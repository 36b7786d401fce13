#!/usr/bin/env python3
import sys

if len(sys.argv) != 4:
    sys.exit("usage: unknown_reads.py BENCH_MODEL OUT ENTRY")
source, out_path, entry = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# every read of the memory at this entry of the fault package returns x
hook = "    return word;\n"
if text.count(hook) != 1 or "function automatic logic [WIDTH-1:0] read_word" not in text:
    sys.exit(f"{source}: no single return of read_word to hook")
text = text.replace(hook, f"    return entry == {entry} ? 'x : word;\n")
with open(out_path, "w") as handle:
    handle.write(text)
print(f"{out_path}: reads of memory entry {entry} return x")
