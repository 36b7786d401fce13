#!/usr/bin/env python3
import re
import sys

HEADER = re.compile(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = HEADER.match(text)
            if match:
                index, clock, length, port_in, port_out = match.groups()
                index = int(index)
                if int(port_in) != index or int(port_out) != index:
                    sys.exit(f"{path}:{number}: chain {index} on ports {port_in} and {port_out}")
                if index in chains:
                    sys.exit(f"{path}:{number}: chain {index} listed twice")
                current = {"clock": clock, "length": int(length), "flops": []}
                chains[index] = current
            elif text.startswith("  ") and current is not None:
                current["flops"].append(text.strip())
            else:
                sys.exit(f"{path}:{number}: unparsed line: {text}")
    if not chains:
        sys.exit(f"{path}: no chain")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"{path}: chain {index} gives {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def lane_instances(netlist):
    found = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*t1d_lane\s+u_lane(\d+)\s*\(", line)
            if match:
                found.add(int(match.group(1)))
    if not found:
        sys.exit(f"{netlist}: no lane instance")
    return sorted(found)


def lengths(lane_list, array_list, array_netlist, out_path, ports):
    lane = read_chains(lane_list)
    top = read_chains(array_list)
    per_lane = len(lane)
    if sorted(lane) != list(range(per_lane)):
        sys.exit(f"{lane_list}: lane chains {sorted(lane)} are not numbered from 0")

    table = {}
    for instance in lane_instances(array_netlist):
        for index, chain in lane.items():
            table[per_lane * instance + index] = (f"u_lane{instance} chain {index}", chain)
    for index, chain in top.items():
        if index in table:
            sys.exit(f"{array_list}: chain {index} is also a lane chain")
        table[index] = ("top", chain)
    if sorted(table) != list(range(ports)):
        sys.exit(f"chains {sorted(table)} do not fill scan ports 0 to {ports - 1}")

    with open(out_path, "w") as out:
        for index in range(ports):
            out.write(f"{table[index][1]['length']:08x}\n")
    for index in range(ports):
        place, chain = table[index]
        spares = sum(1 for flop in chain["flops"] if flop.startswith("spare_"))
        print(f"chain {index:2d}  {chain['clock']:8s}  {chain['length']:5d} flops  {spares:3d} spares  {place}")


def instance_text(text, name):
    escaped = "\\" + name.replace("\\", "") + " "
    start = text.find(escaped)
    if start < 0:
        sys.exit(f"flop {name} not in the netlist")
    end = text.find(");", start)
    return start, end


def swap(netlist, chain_list, chain_index, out_path):
    chains = read_chains(chain_list)
    flops = chains[chain_index]["flops"]
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    with open(netlist) as handle:
        text = handle.read()
    spans = [instance_text(text, name) for name in (first, second)]
    pins = []
    for start, end in spans:
        match = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
        if not match:
            sys.exit(f"no SCD pin at offset {start}")
        pins.append((start + match.start(1), start + match.end(1), match.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(pins)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"chain {chain_index}: scan inputs of {first} ({a_net}) and {second} ({b_net}) exchanged")


def shorten(chain_list, chain_index, out_path):
    lines = open(chain_list).read().splitlines()
    out = []
    skip = None
    for number, line in enumerate(lines):
        match = HEADER.match(line)
        if match and int(match.group(1)) == chain_index:
            length = int(match.group(3))
            line = line.replace(f" {length} ", f" {length - 1} ", 1)
            skip = number + length
        if number != skip:
            out.append(line)
    if skip is None:
        sys.exit(f"{chain_list}: no chain {chain_index}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"chain {chain_index}: listed one flop short")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "lengths" and len(sys.argv) == 7:
        lengths(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], int(sys.argv[6]))
    elif command == "swap" and len(sys.argv) == 6:
        swap(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
    elif command == "shorten" and len(sys.argv) == 5:
        shorten(sys.argv[2], int(sys.argv[3]), sys.argv[4])
    else:
        sys.exit("usage: scan_chains.py lengths LANE_LIST ARRAY_LIST ARRAY_NETLIST OUT PORTS\n"
                 "       scan_chains.py swap NETLIST CHAIN_LIST CHAIN OUT\n"
                 "       scan_chains.py shorten CHAIN_LIST CHAIN OUT")


if __name__ == "__main__":
    main()
