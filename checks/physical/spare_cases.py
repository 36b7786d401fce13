"""Bad copies of a layout for the spare-cell check's selftests."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["group-removed", "input-floating", "output-connected", "clock-moved"])
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--group", default="01")
parser.add_argument("--list", help="the insertion list, which gives the spare flops' clocks")
args = parser.parse_args()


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
