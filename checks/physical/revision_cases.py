"""A copy of a netlist with one revision bit tied the other way, for the revision-ties selftest."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--bit", type=int, default=0)
args = parser.parse_args()

OTHER = {"sg13g2_tielo": ("sg13g2_tiehi", "L_LO", "L_HI"), "sg13g2_tiehi": ("sg13g2_tielo", "L_HI", "L_LO")}


def flip(text, names):
    """The first of the names as a tie cell of the other value, its output pin renamed to match."""
    for name in names:
        match = re.search(r"(sg13g2_tie(?:lo|hi)) (" + re.escape(name) + r"\s)([^;]*;)", text)
        if match:
            master, pin, other_pin = OTHER[match.group(1)]
            body = match.group(3).replace(f".{pin}(", f".{other_pin}(")
            print(f"revision_cases: {name} is a {master} now")
            return text[:match.start()] + f"{master} {match.group(2)}{body}" + text[match.end():]
    sys.exit(f"revision_cases: no tie cell {' or '.join(names)} in {args.netlist}")


text = open(args.netlist).read()
text = flip(text, [f"\\u_regs/u_revision_{args.bit}/u_cell"])
text = flip(text, [f"revision_high_{args.bit}", f"revision_low_{args.bit}"])
with open(args.out, "w") as out:
    out.write(text)
