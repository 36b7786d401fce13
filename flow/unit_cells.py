"""Counts the cells and cell area under each instance of a netlist's top module.

Usage: unit_cells.py NETLIST TOP LIBERTY... (writes a table to standard output)
"""
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1", "reg"}


def read_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def read_modules(path):
    modules = {}
    current = None
    statement = ""
    for line in open(path):
        line = line.split("//")[0]
        if current is None:
            found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if found:
                current = found.group(1)
                modules[current] = []
                statement = ""
            continue
        if re.match(r"\s*endmodule", line):
            current = None
            continue
        statement += line
        if ";" not in line:
            continue
        found = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
        if found and found.group(1) not in KEYWORDS:
            modules[current].append((found.group(1), found.group(2)))
        statement = ""
    return modules


def totals(module, modules, areas, memo):
    if module in memo:
        return memo[module]
    count, area, macros = 0, 0.0, 0
    for master, _ in modules.get(module, []):
        if master in modules:
            sub = totals(master, modules, areas, memo)
            count, area, macros = count + sub[0], area + sub[1], macros + sub[2]
        elif master.startswith("RM_IHPSG13"):
            macros += 1
        else:
            count += 1
            area += areas.get(master, 0.0)
    memo[module] = (count, area, macros)
    return memo[module]


def main():
    netlist, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = read_areas(libraries)
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"unit_cells: no module {top} in {netlist}")
    memo = {}
    rows = []
    own_count, own_area = 0, 0.0
    for master, name in modules[top]:
        if master in modules:
            count, area, macros = totals(master, modules, areas, memo)
            rows.append((name, count, area, macros))
        elif not master.startswith("RM_IHPSG13"):
            own_count += 1
            own_area += areas.get(master, 0.0)
    rows.sort(key=lambda row: -row[1])
    rows.append(("(top level)", own_count, own_area, 0))
    total_count, total_area, _ = totals(top, modules, areas, {})
    width = max(len(row[0]) for row in rows)
    print(f"{'instance':<{width}}  {'cells':>7}  {'area um2':>10}  macros")
    for name, count, area, macros in rows:
        print(f"{name:<{width}}  {count:>7}  {area:>10.0f}  {macros}")
    print(f"{'total':<{width}}  {total_count:>7}  {total_area:>10.0f}")


if __name__ == "__main__":
    main()
