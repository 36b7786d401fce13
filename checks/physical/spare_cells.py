import argparse
import csv
import re

from common import Failed, need, run

parser = argparse.ArgumentParser()
parser.add_argument("--layout", nargs=3, action="append", metavar=("LEVEL", "DEF", "LIST"), required=True,
                    help="a level's layout and the spare list that its insertion wrote")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--used", nargs=2, action="append", default=[], metavar=("LEVEL", "LIST"),
                    help="spares that a change in metal put to use, which are logic now")
parser.add_argument("--reach", type=float, default=300.0, help="Manhattan distance in um from a cell's centre to every member of a group")
parser.add_argument("--tie-fanout", type=int, default=8)
parser.add_argument("--shown", type=int, default=10, help="cells out of reach named one by one")
parser.add_argument("--flop-reach", type=float, default=600.0, help="Manhattan distance in um at which spare flip-flops of each clock are counted")
parser.add_argument("--chains", nargs=2, action="append", default=[], metavar=("LEVEL", "LIST"),
                    help="the scan chains that the flow stitched, with every spare flop in one")
parser.add_argument("--flops-near", nargs=3, action="append", default=[], metavar=("LEVEL", "CLOCK", "COUNT"),
                    help="the fewest spare flops of a clock within the flop reach of each of its design flops")
args = parser.parse_args()

CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SCD", "SCE", "Q"}
CHAIN_HEADER = re.compile(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
HIGH_PINS = {"RESET_B"}
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
LIST_COLUMNS = ["instance", "master", "group", "x", "y", "orientation", "clock"]
DIODE = "CORE ANTENNACELL"
GATE_OUTPUT = "GCLK"


def lef_masters(paths):
    """Master name to (class, width, height, {pin: direction}) without supply pins."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(need(path)):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = [None, 0.0, 0.0, {}]
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == name and pin is None:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master[0] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master[1], master[2] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master[3][pin] = "INPUT"
            elif pin and words[0] == "DIRECTION":
                master[3][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del master[3][pin]
                pin = None
            elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    for name, (kind, width, height, pins) in masters.items():
        if kind is None or width <= 0 or height <= 0:
            raise Failed(f"{name}: no class or size in {' '.join(paths)}")
    return masters


def read_def(path):
    """Units, components {name: (master, status, x, y, orient)} in um, and nets {name: [(inst, pin)]}."""
    units = None
    components = {}
    nets = {}
    section = None
    words = []
    net = None
    connecting = False
    for number, line in enumerate(open(need(path)), 1):
        parts = line.split()
        if not parts:
            continue
        if section is None:
            if parts[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(parts[3])
            elif parts[0] in ("COMPONENTS", "NETS") and len(parts) >= 2:
                section = parts[0]
            continue
        if parts[:2] == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            words += parts
            if words[-1] != ";":
                continue
            if words[0] != "-" or len(words) < 3:
                raise Failed(f"{path}:{number}: unread component {' '.join(words)}")
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x = float(words[index + 2]) / units
                    y = float(words[index + 3]) / units
                    orient = words[index + 5]
            components[words[1]] = (words[2], status, x, y, orient)
            words = []
        else:
            index = 0
            if parts[0] == "-":
                net = parts[1]
                nets[net] = []
                connecting = True
                index = 2
            while connecting and index < len(parts):
                word = parts[index]
                if word == "(":
                    if index + 3 >= len(parts) or parts[index + 3] != ")":
                        raise Failed(f"{path}:{number}: unread connection in net {net}")
                    nets[net].append((parts[index + 1], parts[index + 2]))
                    index += 4
                elif word in ("+", ";"):
                    connecting = False
                else:
                    raise Failed(f"{path}:{number}: unread word {word} in net {net}")
    if units is None:
        raise Failed(f"{path}: no UNITS line")
    if not components or not nets:
        raise Failed(f"{path}: no COMPONENTS or no NETS section")
    return components, nets


def read_list(path):
    with open(need(path)) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != LIST_COLUMNS:
            raise Failed(f"{path}: columns {reader.fieldnames}, not {LIST_COLUMNS}")
        spares = {}
        for row in reader:
            try:
                spares[row["instance"]] = (row["master"], row["group"], float(row["x"]), float(row["y"]), row["orientation"], row["clock"])
            except (TypeError, ValueError):
                raise Failed(f"{path}: unread row {row}")
    if not spares:
        raise Failed(f"{path}: no spare listed")
    return spares


def read_chains(path):
    """Chain number to its flops in order, from the flow's stitching record."""
    chains = {}
    current = None
    for number, line in enumerate(open(need(path)), 1):
        text = line.rstrip("\n")
        match = CHAIN_HEADER.match(text)
        if match:
            current = int(match.group(1))
            chains[current] = (int(match.group(3)), [], match.group(2))
        elif text.startswith("  ") and current is not None:
            chains[current][1].append(plain(text.strip()))
        elif text.strip():
            raise Failed(f"{path}:{number}: unparsed line: {text}")
    if not chains:
        raise Failed(f"{path}: no chain")
    for chain, (length, flops, clock) in chains.items():
        if length != len(flops):
            raise Failed(f"{path}: chain {chain} gives {length} flops and lists {len(flops)}")
    return {chain: (clock, flops) for chain, (length, flops, clock) in chains.items()}


def centre(master, x, y, orient):
    width, height = master[1], master[2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def plain(name):
    return name.replace("\\", "")


def trace_clock(net, drivers, pin_net, components, masters):
    """The root behind a clock net, through buffers, inverters and delay cells: (root, inversions, cells) or (None, why)."""
    inversions = 0
    cells = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None, f"net {plain(net)} has {len(sources)} drivers"
        inst, pin, master = sources[0]
        if inst == "PIN":
            return pin, inversions, cells
        if pin == GATE_OUTPUT:
            return plain(inst), inversions, cells
        pins = masters[master][3]
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None, f"{plain(inst)} ({master}) drives net {plain(net)}"
        net = pin_net.get((inst, inputs[0]))
        if net is None:
            return None, f"{plain(inst)}/{inputs[0]} is floating"
        inversions += "_inv_" in master
        cells += 1
    return None, f"net {plain(net)} is in a loop"


def judge(check, level, layout, listed, masters, used, chains, floors):
    components, nets = read_def(layout)
    for name, (master, *_rest) in components.items():
        if master not in masters:
            raise Failed(f"{layout}: {name} is a {master}, which no LEF given defines")

    # the spares against the insertion list, by name, master, place and orientation
    found = {}
    for name, (master, group, x, y, orient, _clock) in sorted(listed.items()):
        if name not in components:
            check.miss(f"{level}: {name} of group {group} is missing")
            continue
        have, status, at_x, at_y, at_orient = components[name]
        if have != master:
            check.miss(f"{level}: {name} is a {have}, listed as {master}")
        if status != "FIXED":
            check.miss(f"{level}: {name} is {status}, not FIXED")
        if at_x is None or abs(at_x - x) > 5e-4 or abs(at_y - y) > 5e-4:
            check.miss(f"{level}: {name} is at ({at_x}, {at_y}), listed at ({x:.3f}, {y:.3f})")
        if at_orient != orient:
            check.miss(f"{level}: {name} is {at_orient}, listed {orient}")
        found[name] = components[name]
    for name in sorted(components):
        if name.startswith("spare_") and name not in listed and name not in used:
            check.miss(f"{level}: {name} is not in the insertion list")

    # every input of a spare tied, no output of a spare driving a net, and
    # the diodes' pins open, since they are not logic inputs
    pin_net = {}
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                drivers.setdefault(net, []).append(("PIN", pin, None))
            elif inst in components and masters[components[inst][0]][3].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin, components[inst][0]))
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN" or (inst in components and masters[components[inst][0]][3].get(pin) != "OUTPUT"):
                loads.setdefault(net, []).append((inst, pin))

    def single(master):
        pins = masters[master][3]
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 and master not in TIES else None

    def source(net, ports):
        """The first driver of a net that is not a buffer, inverter or delay cell: (inst, pin, inversions)."""
        inversions = 0
        for _ in range(32):
            sources = [each for each in drivers.get(net, []) if each[0] != "PIN" or plain(each[1]) not in ports]
            if len(sources) != 1:
                return None, f"{len(sources)} drivers", inversions
            inst, pin, master = sources[0]
            if inst == "PIN" or single(master) is None:
                return plain(inst), plain(pin), inversions
            inversions += "_inv_" in master
            net = pin_net.get((inst, single(master)[0]))
            if net is None:
                return None, f"{plain(inst)} floating", inversions
        return None, "a loop", inversions

    def sinks(net):
        """The pins that a net reaches through buffers, inverters and delay cells."""
        reached = []
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for inst, pin in loads.get(current, []):
                through = single(components[inst][0]) if inst != "PIN" else None
                following = pin_net.get((inst, through[1])) if through else None
                if through and following is None:
                    continue
                if following is not None:
                    if following not in seen:
                        seen.add(following)
                        frontier.append(following)
                else:
                    reached.append((plain(inst), plain(pin)))
        return sorted(reached)

    # each spare flop's place in its chain: the link before it and after it
    place = {}
    outputs = {f"scan_out[{chain}]" for chain in chains}
    lengths = {}
    for chain, (clock, order) in sorted(chains.items()):
        lengths.setdefault(clock, []).append(len(order))
        for position, name in enumerate(order):
            before = ("PIN", f"scan_in[{chain}]") if position == 0 else (order[position - 1], "Q")
            after = ("PIN", f"scan_out[{chain}]") if position == len(order) - 1 else (order[position + 1], "SCD")
            place[name] = (chain, before, after)

    flops = {}
    chained = 0
    for name, (master, *_rest) in sorted(found.items()):
        pins = masters[master][3]
        scan = "SCD" in pins and "SCE" in pins and CLOCK_PINS & set(pins)
        if scan:
            if plain(name) not in place:
                check.miss(f"{level}: spare flop {plain(name)} is in no scan chain")
            else:
                chain, before, after = place[plain(name)]
                links = 0
                net = pin_net.get((name, "SCD"))
                driver = source(net, outputs) if net else (None, "floating", 0)
                if driver[:2] != before or driver[2] % 2:
                    what = f"{driver[0]}/{driver[1]}" if driver[0] else driver[1]
                    check.miss(f"{level}: {plain(name)}/SCD takes {what}, not {before[0]}/{before[1]} before it in chain {chain}")
                else:
                    links += 1
                net = pin_net.get((name, "SCE"))
                driver = source(net, outputs) if net else (None, "floating", 0)
                if driver[:2] != ("PIN", "scan_en") or driver[2] % 2:
                    what = f"{driver[0]}/{driver[1]}" if driver[0] else driver[1]
                    check.miss(f"{level}: {plain(name)}/SCE takes {what}, not the port scan_en")
                net = pin_net.get((name, "Q"))
                reached = sinks(net) if net else []
                if reached != [after]:
                    shown = ", ".join(f"{inst}/{pin}" for inst, pin in reached[:3]) or "nothing"
                    check.miss(f"{level}: {plain(name)}/Q drives {shown}, not {after[0]}/{after[1]} alone, after it in chain {chain}")
                else:
                    links += 1
                chained += links == 2
        if master in TIES:
            for pin, direction in pins.items():
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and net is not None and len(nets[net]) - 1 > args.tie_fanout:
                    check.miss(f"{level}: {name} drives {len(nets[net]) - 1} inputs, over {args.tie_fanout}")
            continue
        if masters[master][0] == DIODE:
            for pin in sorted(pins):
                if (name, pin) in pin_net:
                    check.miss(f"{level}: diode {name}/{pin} is on net {pin_net[(name, pin)]}")
            continue
        for pin, direction in sorted(pins.items()):
            if scan and pin in SCAN_PINS:
                continue
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None:
                    check.miss(f"{level}: {name}/{pin} drives net {net}")
                continue
            if net is None:
                check.miss(f"{level}: {name}/{pin} is floating")
                continue
            sources = drivers.get(net, [])
            levels = [TIES.get(source[2]) for source in sources]
            if pin in CLOCK_PINS:
                flops[name] = net
                continue
            wanted = "high" if pin in HIGH_PINS else "low"
            if levels != [wanted]:
                check.miss(f"{level}: {name}/{pin} is on {net}, not tied {wanted} by one tie cell")

    # each spare flop's clock pin back to the root that its group gives it
    clocked = {}
    for name, net in sorted(flops.items()):
        wanted = listed[name][5]
        traced = trace_clock(net, drivers, pin_net, components, masters)
        if traced[0] is None:
            check.miss(f"{level}: {name}/CLK reaches no clock root: {traced[1]}")
        elif traced[0] != wanted:
            check.miss(f"{level}: {name}/CLK is clocked from {traced[0]}, listed on {wanted}")
        elif traced[1] % 2:
            check.miss(f"{level}: {name}/CLK is clocked from {traced[0]} through {traced[1]} inverters")
        else:
            clocked.setdefault(wanted, []).append(centre(masters[found[name][0]], *found[name][2:5]))

    # a whole group within reach of every logic cell
    groups = {}
    for name, (master, group, *_rest) in listed.items():
        groups.setdefault(group, []).append(name)
    extremes = []
    for group, names in sorted(groups.items()):
        if not all(name in found for name in names):
            check.note(f"{level}: group {group} is not whole and is not counted")
            continue
        points = [centre(masters[found[name][0]], *found[name][2:5]) for name in names]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes.append((group, min(sums), max(sums), min(differences), max(differences)))
    if not extremes:
        raise Failed(f"{layout}: no whole spare group")

    cells = []
    worst = 0.0
    worst_cell = None
    far = []
    for name, (master, status, x, y, orient) in components.items():
        kind = masters[master][0]
        if name in listed or not kind.startswith("CORE") or kind in ("CORE SPACER", DIODE):
            continue
        if status is None:
            raise Failed(f"{layout}: {name} has no place")
        cx, cy = centre(masters[master], x, y, orient)
        cells.append((name, cx, cy))
        total, difference = cx + cy, cx - cy
        nearest = min(max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)
                      for _group, low_sum, high_sum, low_difference, high_difference in extremes)
        if nearest > worst:
            worst, worst_cell = nearest, (name, cx, cy)
        if nearest > args.reach:
            far.append((nearest, name, cx, cy))
    if not cells:
        raise Failed(f"{layout}: no logic cell")
    far.sort(reverse=True)
    for distance, name, cx, cy in far[:args.shown]:
        check.miss(f"{level}: {plain(name)} at ({cx:.1f}, {cy:.1f}) has no whole group within {args.reach:.0f} um, the nearest {distance:.1f} um")
    if len(far) > args.shown:
        check.miss(f"{level}: {len(far)} logic cells in all have no whole group within {args.reach:.0f} um")

    for clock, counts in sorted(lengths.items()):
        check.note(f"{level}: chains on {clock} hold {', '.join(map(str, counts))} flops")
        if max(counts) - min(counts) > 1:
            check.miss(f"{level}: the chains on {clock} differ by {max(counts) - min(counts)} flops")
    scan_flops = [name for name, (master, *_rest) in found.items() if "SCD" in masters[master][3]]
    check.figure(f"spare_flops_chained_{level}", chained)
    check.note(f"{level}: {chained} of {len(scan_flops)} spare flops sit in their scan chains")
    check.figure(f"spare_groups_{level}", len(extremes))
    check.figure(f"spares_{level}", len(found))
    check.figure(f"spares_listed_{level}", len(listed))
    check.figure(f"logic_cells_{level}", len(cells))
    check.figure(f"worst_spare_distance_um_{level}", round(worst, 1))
    check.note(f"{level}: the farthest cell from a whole group is {plain(worst_cell[0])} at "
               f"({worst_cell[1]:.1f}, {worst_cell[2]:.1f}), {worst:.1f} um")

    # The fewest spare flops of each clock within reach of a logic cell, and
    # of a design flop on the same clock. Both are reported and not held.
    roots = {}
    for name, (master, status, x, y, orient) in components.items():
        pins = masters[master][3]
        net = pin_net.get((name, "CLK"))
        if name in listed or net is None or GATE_OUTPUT in pins:
            continue
        if net not in roots:
            roots[net] = trace_clock(net, drivers, pin_net, components, masters)[0]
        roots.setdefault(("flops", roots[net]), []).append(centre(masters[master], x, y, orient))
    for root in sorted({entry[5] for entry in listed.values() if entry[5]}):
        points = clocked.get(root, [])
        label = re.sub(r"\W+", "_", root)
        check.figure(f"spare_flops_{level}_{label}", len(points))
        for within, places in (("logic", cells), ("flops", [(None, x, y) for x, y in roots.get(("flops", root), [])])):
            fewest = None
            for name, cx, cy in places:
                count = sum(1 for x, y in points if abs(x - cx) + abs(y - cy) <= args.flop_reach)
                if fewest is None or count < fewest[0]:
                    fewest = (count, cx, cy)
            if fewest is None:
                check.note(f"{level}: no design flop is clocked from {root}")
                continue
            check.figure(f"fewest_spare_flops_{args.flop_reach:.0f}um_{within}_{level}_{label}", fewest[0])
            what = "a logic cell" if within == "logic" else f"one of its {len(places)} design flops"
            check.note(f"{level}: {root} has {len(points)} spare flops, and the fewest of them within "
                       f"{args.flop_reach:.0f} um of {what} is {fewest[0]}, at ({fewest[1]:.1f}, {fewest[2]:.1f})")
            if within == "flops" and root in floors and fewest[0] < floors[root]:
                check.miss(f"{level}: only {fewest[0]} spare flops of {root} lie within {args.flop_reach:.0f} um "
                           f"of its design flop at ({fewest[1]:.1f}, {fewest[2]:.1f}), fewer than {floors[root]}")
    for root in sorted(floors):
        if not roots.get(("flops", root)) or not clocked.get(root):
            check.miss(f"{level}: {root} has no design flop or no spare flop to hold to {floors[root]}")


def main(check):
    masters = lef_masters(args.lefs)
    for level, layout, spare_list in args.layout:
        check.note(f"{level}: read {layout} and {spare_list}")
        used = set()
        for used_level, path in args.used:
            if used_level == level:
                with open(need(path)) as handle:
                    used |= {row["spare"] for row in csv.DictReader(handle)}
        listed = read_list(spare_list)
        lists = [path for chain_level, path in args.chains if chain_level == level]
        chains = {}
        for path in lists:
            chains.update(read_chains(path))
        if lists:
            check.note(f"{level}: read the scan chains of {' '.join(lists)}")
        floors = {clock: int(count) for floor_level, clock, count in args.flops_near if floor_level == level}
        both = used & set(listed)
        if both:
            raise Failed(f"{level}: {len(both)} spares are both listed and used, such as {sorted(both)[0]}")
        if used:
            check.note(f"{level}: {len(used)} spares put to use by a change in metal are logic now")
            check.figure(f"spares_used_{level}", len(used))
        judge(check, level, layout, listed, masters, used, chains, floors)


run("spare-cells", main)
