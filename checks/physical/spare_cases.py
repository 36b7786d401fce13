"""Bad copies of a layout for the spare-cell check's selftests."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["group-removed", "input-floating", "output-connected", "clock-moved", "flops-far", "unchained"])
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--group", default="01")
parser.add_argument("--list", help="the insertion list, which gives the spare flops' clocks")
parser.add_argument("--list-out", help="the insertion list with the moved flops' new places")
parser.add_argument("--clock", default="clk_ahb")
parser.add_argument("--distance", type=float, default=2000.0, help="how far east the flops move, in um")
parser.add_argument("--chains", help="the stitching record, which gives the spare flops' places in the chains")
args = parser.parse_args()


def net_lines(lines):
    """Net name to the index of its first line, and the connections on it."""
    found = {}
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            head = line.split(" + ")[0].rstrip(" ;\n")
            words = head.split()
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            if len(words) != 2 + 4 * len(connections):
                sys.exit(f"spare_cases: unread net line {index + 1}")
            found[words[1]] = (index, connections)
    return found


def set_connections(lines, nets, name, connections):
    index, _old = nets[name]
    line = lines[index]
    rest = line[len(line.split(" + ")[0]):] if " + " in line else (" ;\n" if line.rstrip().endswith(";") else "\n")
    lines[index] = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in connections) + rest
    nets[name] = (index, connections)


def sections(text):
    start = text.index("\nCOMPONENTS ")
    nets = text.index("\nNETS ")
    return start, nets


def main():
    text = open(args.layout).read()
    components, nets = sections(text)
    prefix = f"spare_{args.group}_"

    if args.case == "group-removed":
        # the group's cells and their pins leave the layout, and the insertion list stays
        head, body = text[:nets], text[nets:]
        head, removed = re.subn(rf"\n\s+- {prefix}\S+ [^;]*;", "", head)
        body = re.sub(rf" \( {prefix}\S+ \S+ \)", "", body)
        if removed == 0:
            sys.exit(f"spare_cases: no cell of group {args.group} in {args.layout}")
        text = head + body
        print(f"spare_cases: {removed} cells of group {args.group} removed")

    elif args.case == "input-floating":
        # the first load of the group's first low tie net is taken off it
        match = re.search(rf"\n\s+- ({prefix}tielo_1_net) \( {prefix}tielo_1 L_LO \)( \( (\S+) (\S+) \))", text[nets:])
        if not match:
            sys.exit(f"spare_cases: no tie net of group {args.group} with a load in {args.layout}")
        start = nets + match.start(2)
        text = text[:start] + text[start + len(match.group(2)):]
        print(f"spare_cases: {match.group(3)}/{match.group(4)} taken off {match.group(1)}")

    elif args.case == "output-connected":
        # the output of the group's first inverter joins the first net of the design
        match = re.search(r"\n\s+- ((?!spare_)\S+) \(", text[nets:])
        if not match or f"- {prefix}inv_1 " not in text[components:nets]:
            sys.exit(f"spare_cases: no design net or no {prefix}inv_1 in {args.layout}")
        start = nets + match.end(1)
        text = text[:start] + f" ( {prefix}inv_1 Y )" + text[start:]
        print(f"spare_cases: {prefix}inv_1/Y joined to {match.group(1)}")

    elif args.case == "flops-far":
        # every spare flop of the clock moves east, in the layout and in a copy of the list
        if not args.list or not args.list_out:
            sys.exit("spare_cases: flops-far needs --list and --list-out")
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        with open(args.list) as handle:
            reader = csv.DictReader(handle)
            columns = reader.fieldnames
            rows = list(reader)
        moved = 0
        for row in rows:
            if row["clock"] != args.clock:
                continue
            pattern = re.compile(rf"(\n\s+- {re.escape(row['instance'])} \S+ .*?\+ FIXED \( )(-?\d+)( -?\d+ \))", re.S)
            match = pattern.search(text, components, nets)
            if not match:
                sys.exit(f"spare_cases: {row['instance']} is not FIXED in {args.layout}")
            x = int(match.group(2)) + round(args.distance * units)
            text = text[:match.start(2)] + str(x) + text[match.end(2):]
            row["x"] = f"{x / units:.3f}"
            moved += 1
        if moved == 0:
            sys.exit(f"spare_cases: no spare flop on {args.clock} in {args.list}")
        with open(args.list_out, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=columns, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"spare_cases: {moved} spare flops of {args.clock} moved {args.distance:.0f} um east")

    elif args.case == "unchained":
        # The group's first chained spare flop leaves its chain: the flops
        # after it take their scan input from the one before it, and its SCD
        # goes back to a tie-low cell of its group.
        if not args.chains:
            sys.exit("spare_cases: unchained needs --chains")
        chained = [line.strip() for line in open(args.chains) if line.startswith("  ")]
        mine = [name for name in chained if name.startswith(f"{prefix}sdfrbpq_")]
        if not mine:
            sys.exit(f"spare_cases: no spare flop of group {args.group} in {args.chains}")
        flop = mine[0]
        lines = text.splitlines(keepends=True)
        nets = net_lines(lines)
        owner = {(inst, pin): name for name, (index, connections) in nets.items() for inst, pin in connections}
        before, after = owner.get((flop, "SCD")), owner.get((flop, "Q"))
        ties = sorted((len(connections), name) for name, (index, connections) in nets.items()
                      if re.fullmatch(rf"{prefix}tielo_\d+_net", name))
        if not before or not after or not ties:
            sys.exit(f"spare_cases: {flop} has no scan input or output net, or group {args.group} no tie-low net")
        tie = ties[0][1]
        set_connections(lines, nets, before, [each for each in nets[before][1] if each != (flop, "SCD")]
                        + [each for each in nets[after][1] if each != (flop, "Q")])
        set_connections(lines, nets, after, [(flop, "Q")])
        set_connections(lines, nets, tie, nets[tie][1] + [(flop, "SCD")])
        text = "".join(lines)
        print(f"spare_cases: {flop} taken out of its chain, SCD on {tie}, the flops after it on {before}")

    else:
        # a flop of the group moves to the clock net of a spare flop on another clock
        if not args.list:
            sys.exit("spare_cases: clock-moved needs --list")
        with open(args.list) as handle:
            flops = [(row["instance"], row["clock"]) for row in csv.DictReader(handle) if row["clock"]]
        mine = [(name, clock) for name, clock in flops if name.startswith(prefix)]
        pairs = [(name, other) for name, clock in mine for other, theirs in flops if theirs != clock]
        if not pairs:
            sys.exit(f"spare_cases: no flop of group {args.group} with a spare flop on another clock in {args.list}")
        name, other = pairs[0]
        moved = f" ( {name} CLK )"
        start = text.find(moved, nets)
        if start < 0 or text.find(f" ( {other} CLK )", nets) < 0:
            sys.exit(f"spare_cases: {name} or {other} has no clock net in {args.layout}")
        text = text[:start] + text[start + len(moved):]
        target = text.find(f" ( {other} CLK )", nets)
        header = re.compile(r"\n\s+- (\S+)").search(text, text.rfind("\n    - ", nets, target))
        text = text[:header.end(1)] + moved + text[header.end(1):]
        print(f"spare_cases: {name}/CLK moved to {header.group(1)}, the clock net of {other}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
