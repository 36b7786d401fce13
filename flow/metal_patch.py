#!/usr/bin/env python3
"""Metal-only functional change: finds the registers whose next state the new
synthesis changes, cuts their fan-in where a net of the base computes the same
function, and writes the rest as a patch for mapping onto spare cells."""
import argparse
import csv
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlists  # noqa: E402

REGISTER_PINS = ("D", "RESET_B")


def flops(netlist, library):
    return {name: pins for name, (master, pins) in netlist.cells.items()
            if library.get(master, {}).get("seq") and "D" in pins}


def swap_ties(base, new, library, rule):
    """Moves the net of each revision bit whose level the new netlist changes
    onto the cell of that level that the layout keeps beside the bit's own.
    The partner's name may hold {level} (high or low), and the base may hold
    a bit on either cell, since an earlier change may have moved it."""
    own, other = rule.split(":")
    moved = []
    for name, (master, pins) in sorted(new.cells.items()):
        match = re.fullmatch(own.replace("{bit}", r"(\d+)"), name)
        if not match or name not in base.cells:
            continue
        bit = match.group(1)
        (level,) = library[master]["outputs"].values()
        partners = sorted({other.format(bit=bit, level=word) for word in ("high", "low")})
        cells = [cell for cell in [name] + partners if cell in base.cells]
        holders = [cell for cell in cells if base.cells[cell][1]]
        if len(holders) != 1:
            raise SystemExit(f"revision bit {bit}: {len(holders)} of {', '.join(cells)} drive a net in the base")
        (holder,) = holders
        (old_pin, net), = base.cells[holder][1].items()
        if library[base.cells[holder][0]]["outputs"][old_pin] == level:
            continue
        targets = [cell for cell in cells if cell != holder
                   and list(library[base.cells[cell][0]]["outputs"].values()) == [level]]
        if not targets:
            raise SystemExit(f"revision bit {bit}: no cell beside {holder} in the base gives {level}")
        target = targets[0]
        (target_pin,) = library[base.cells[target][0]]["outputs"]
        del base.cells[holder][1][old_pin]
        base.cells[target][1][target_pin] = net
        moved.append({"net": net, "from": f"{holder}/{old_pin}", "to": f"{target}/{target_pin}"})
    return moved


def rename_registers(new, record):
    """Gives the new netlist's registers the names of the spare flip-flops that
    an earlier change in metal put them on, so that a base which is itself such
    a change pairs with the new netlist by name."""
    renamed = 0
    for entry in json.load(open(record))["registers"]:
        if entry["register"] not in new.cells:
            raise SystemExit(f"{record}: register {entry['register']} is not in the new netlist")
        if entry["spare"] in new.cells:
            raise SystemExit(f"{record}: {entry['spare']} is in the new netlist already")
        new.cells[entry["spare"]] = new.cells.pop(entry["register"])
        renamed += 1
    return renamed


def analyse(args):
    library = netlists.read_liberty(args.liberty)
    macros = netlists.read_lef_pins(args.lef)
    base = netlists.Netlist(args.base)
    new = netlists.Netlist(args.new)
    renamed = rename_registers(new, args.base_record) if args.base_record else 0
    moved = swap_ties(base, new, library, args.ties) if args.ties else []
    base_flops, new_flops = flops(base, library), flops(new, library)
    scope = re.compile(args.scope)

    extra = []
    for round_ in range(40):
        sb = netlists.Signatures(base, library, macros, extra)
        sn = netlists.Signatures(new, library, macros, extra)
        changed, added, same = [], [], []
        for name, pins in sorted(new_flops.items()):
            if name not in base_flops:
                added.append(name)
                continue
            if sb.get(base_flops[name]["D"]) != sn.get(pins["D"]):
                changed.append(name)
            elif scope.match(name):
                same.append(name)
        # registers that agree on every pattern are proved equal, and a difference
        # found by the solver becomes a pattern of its own
        smt = netlists.Smt()
        queries = [f"(not (= {smt.term(sb, 'b', base_flops[n]['D'])} {smt.term(sn, 'n', new_flops[n]['D'])}))" for n in same]
        models = [m for m in smt.solve(queries) if m is not None]
        if not models:
            break
        extra.extend(models)
    else:
        raise SystemExit("no end to the differences after 40 rounds")

    for name in base_flops:
        if name not in new_flops and not name.startswith(args.spare_prefix):
            raise SystemExit(f"register {name} of the base is not in the new netlist")

    # the fan-in of each changed and new register, cut at nets of the base
    targets = [(name, pin) for name in changed for pin in ("D",)]
    targets += [(name, pin) for name in added for pin in REGISTER_PINS if pin in new_flops[name]]
    by_value = {}
    for net in sb.all_nets():
        by_value.setdefault(sb.get(net), []).append(net)

    cuts, patch_cells, new_sources = {}, {}, {}
    for round_ in range(40):
        sb = netlists.Signatures(base, library, macros, extra)
        sn = netlists.Signatures(new, library, macros, extra)
        by_value = {}
        for net in sb.all_nets():
            by_value.setdefault(sb.get(net), []).append(net)
        cuts, patch_cells, new_sources = {}, {}, {}
        pending = []
        smt = netlists.Smt()
        stack = [new_flops[name][pin] for name, pin in targets]
        seen = set()
        while stack:
            net = sn._resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net in sn.sources:
                key = sn.sources[net]
                if key.rsplit("/", 1)[0] in added:
                    new_sources[net] = key
                    continue
            value = sn.get(net)
            candidates = [c for c in by_value.get(value, []) if c not in ("1'b0", "1'b1")]
            if candidates and value not in (0, sn.mask):
                pending.append((net, candidates))
                continue
            if net in sn.sources:
                raise SystemExit(f"{net} ({sn.sources[net]}) has no equal in the base")
            name, _, pins, function = sn.driver[net]
            if function in ("0", "1") and name in base.cells and base.cells[name][0] == new.cells[name][0]:
                # a tie cell of the design, such as a revision bit, keeps its own cell
                (tie_net,) = base.cells[name][1].values()
                pending.append((net, [tie_net]))
                continue
            patch_cells[name] = new.cells[name]
            stack.extend(p for pin, p in pins.items() if pin in library[new.cells[name][0]]["inputs"])
        # each cut is proved; a candidate that fails gives a pattern
        queries, owners = [], []
        for net, candidates in pending:
            for candidate in candidates[:args.candidates]:
                queries.append(f"(not (= {smt.term(sb, 'b', candidate)} {smt.term(sn, 'n', net)}))")
                owners.append((net, candidate))
        answers = smt.solve(queries) if queries else []
        proved, models = {}, []
        for (net, candidate), model in zip(owners, answers):
            if model is None:
                proved.setdefault(net, []).append(candidate)
            else:
                models.append(model)
        if models:
            extra.extend(models)
            continue
        unproved = [net for net, _ in pending if net not in proved]
        if unproved:
            raise SystemExit(f"cuts without a proof: {unproved[:5]}")
        cuts = proved
        break
    else:
        raise SystemExit("the cuts did not settle after 40 rounds")

    result = {
        "changed": changed, "added": added, "tie_moves": moved, "patterns": len(extra),
        "targets": [{"register": name, "pin": pin, "net": new_flops[name][pin]} for name, pin in targets],
        "cuts": cuts, "new_sources": new_sources,
        "cells": {name: {"master": master, "pins": pins, "function": {p: library[master]["outputs"][p] for p in library[master]["outputs"]}}
                  for name, (master, pins) in sorted(patch_cells.items())},
        "flops": {name: {"master": new.cells[name][0], "pins": new_flops[name]} for name in added},
    }
    json.dump(result, open(args.out, "w"), indent=1)
    write_rtl(result, args.rtl)
    print(f"patch: {len(changed)} changed registers ({' '.join(changed)}), {len(added)} new ({' '.join(added)})")
    print(f"patch: {len(cuts)} cuts into the base, {len(patch_cells)} cells of new logic, {len(moved)} tie cells moved, "
          f"{len(extra)} patterns from the solver, {renamed} registers named by the base's spares")


def verilog_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def write_rtl(patch, path):
    """The new logic as a module of its own, from the cut nets and the new
    registers' outputs to the changed and new registers' inputs. A patch that
    only moves tie cells has no logic, and its file is left empty."""
    cells = patch["cells"]
    if not patch["targets"]:
        open(path, "w").close()
        return
    driven = {}
    for name, cell in cells.items():
        for pin in cell["function"]:
            if pin in cell["pins"]:
                driven[cell["pins"][pin]] = (name, pin)
    inputs = sorted(set(patch["cuts"]) | set(patch["new_sources"]))
    outputs = sorted({t["net"] for t in patch["targets"] if t["net"] in driven})
    lines = [f"module patch ("]
    ports = [f"  input  {verilog_name(n)}" for n in inputs] + [f"  output {verilog_name(n)}" for n in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(driven):
        if net not in outputs:
            lines.append(f"  wire {verilog_name(net)};")
    for name, cell in sorted(cells.items()):
        for pin, function in cell["function"].items():
            if pin not in cell["pins"]:
                continue
            operands = {p: verilog_name(n) for p, n in cell["pins"].items()}
            expression = function
            for token in sorted(set(re.findall(r"[A-Za-z_]\w*", function)), key=len, reverse=True):
                expression = re.sub(rf"\b{token}\b", operands.get(token, "1'b0"), expression)
            expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
            expression = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression) if expression.strip() == "0" else expression
            expression = "1'b1" if expression.strip() == "1" else expression
            lines.append(f"  assign {verilog_name(cell['pins'][pin])} = {expression};")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# a spare gate may stand in for a smaller one, with its other inputs left tied low
STAND_INS = {
    "sg13g2_nand2_1": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_a21oi_1", {"A": "A1", "B": "A2"}),
                       ("sg13g2_o21ai_1", {"A": "A1", "B": "B1"}), ("sg13g2_a22oi_1", {"A": "A1", "B": "A2"})],
    "sg13g2_inv_1": [("sg13g2_inv_1", {"A": "A"}), ("sg13g2_nor2_1", {"A": "A"}), ("sg13g2_a21oi_1", {"A": "B1"})],
}


def components(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def trace_back(netlist, library, net, stop):
    """Follows a net back through buffers and delay cells to the first other driver."""
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin in library.get(master, {}).get("outputs", {}):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    path = []
    while net in drivers:
        name, pin = drivers[net]
        master, pins = netlist.cells[name]
        function = library[master]["outputs"][pin]
        if function != "A" or stop(name):
            return name, pin, path
        path.append(name)
        net = pins["A"]
    return None, net, path


def assign(args):
    library = netlists.read_liberty(args.liberty)
    patch = json.load(open(args.patch))
    base = netlists.Netlist(args.base)
    mapped = netlists.Netlist(args.mapped) if patch["targets"] else netlists.Netlist.empty()
    places = components(args.def_)
    drivers = {}
    loads = {}
    for name, (master, pins) in base.cells.items():
        outputs = library.get(master, {}).get("outputs", {})
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    spares = {}
    for name, (master, x, y) in places.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+?)_(\d+)", name)
        if match and master != "sg13g2_antennanp" and not master.startswith("sg13g2_tie"):
            spares[name] = (master, x, y, match.group(1))

    def place(name):
        return places[name][1:] if name in places else None

    def home(nets):
        points = []
        for net in nets:
            for cell, _ in [drivers.get(net)] if net in drivers else []:
                if place(cell):
                    points.append(place(cell))
            for cell, _ in loads.get(net, [])[:4]:
                if place(cell) and not cell.startswith("spare_"):
                    points.append(place(cell))
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest(kinds, point, used):
        best = None
        for name, (master, x, y, group) in spares.items():
            if name in used:
                continue
            for kind, pinmap in kinds:
                if master == kind:
                    distance = abs(x - point[0]) + abs(y - point[1])
                    if best is None or distance < best[0]:
                        best = (distance, name, pinmap)
        if best is None:
            raise SystemExit(f"no spare left of {[k for k, _ in kinds]}")
        return best[1], best[2]

    # The clock of each spare flip-flop, traced through the tree to its root,
    # past buffers and pairs of inverters, since the tree builder may use either.
    # It must be the clock that the insertion list gives the spare.
    listed_clock = {}
    with open(args.spares_in) as handle:
        for row in csv.DictReader(handle):
            listed_clock[row["instance"]] = row.get("clock")

    def clock_of(cell):
        master, pins = base.cells[cell]
        net, inverted = pins["CLK"], False
        while net in drivers:
            name, pin = drivers[net]
            function = (library[base.cells[name][0]]["outputs"][pin] or "").replace(" ", "")
            if function not in ("A", "!A", "!(A)"):
                break
            inverted ^= function != "A"
            net = base.cells[name][1]["A"]
        root = net if net not in drivers else "/".join(drivers[net])
        if inverted:
            raise SystemExit(f"the clock of {cell} is {root} inverted")
        if listed_clock.get(cell) and listed_clock[cell] != root.rsplit("/", 1)[0]:
            raise SystemExit(f"{cell} traces to {root}, and {args.spares_in} gives it {listed_clock[cell]}")
        return root

    # the cut nets: of proved equals, the one whose driver lies nearest to the
    # changed registers, so that the new logic is placed among them and not
    # drawn towards a far copy of the same signal
    used = set()
    chosen_net = {}
    anchors = [place(t["register"]) for t in patch["targets"] if place(t["register"])]
    if patch["targets"] and not anchors:
        raise SystemExit("no changed register of the patch is placed in the base")
    anchor = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors)) if anchors else None

    def from_anchor(net):
        driver = drivers.get(net)
        point = place(driver[0]) if driver else None
        return (abs(point[0] - anchor[0]) + abs(point[1] - anchor[1]) if point else float("inf"), net)
    for net, candidates in patch["cuts"].items():
        chosen_net[net] = min(candidates, key=from_anchor)
    edits = []   # (instance, pin, net or None)
    new_nets = set()

    # the cut nets and new registers that each net of the new logic reads
    cell_of = {}
    for name, cell in patch["cells"].items():
        for pin in cell["function"]:
            if pin in cell["pins"]:
                cell_of[cell["pins"][pin]] = cell
    source_flop = {net: key.rsplit("/", 1)[0] for net, key in patch["new_sources"].items()}

    def support(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net in chosen_net or net in source_flop:
            return {net}
        found = set()
        cell = cell_of.get(net)
        if cell:
            for pin, other in cell["pins"].items():
                if pin not in cell["function"]:
                    found |= support(other, seen)
        return found

    # The scan chains stay as they are, so a new register takes only a spare
    # flip-flop that is stitched into a chain already, and keeps its SCD, its
    # SCE and the net on its Q, which the new logic then reads.
    blocks = []
    for line in open(args.chains_in):
        if line.startswith("chain "):
            blocks.append([line.split(), []])
        elif line.strip():
            blocks[-1][1].append(line.strip().replace("\\", ""))
    chain_of = {name: head[1] for head, names in blocks for name in names}

    # new registers onto spare flip-flops of their clock, each near what it reads
    flop_of = {}
    waiting = sorted(patch["flops"])
    while waiting:
        progress = False
        for register in list(waiting):
            reads = sorted(support(patch["flops"][register]["pins"]["D"]))
            pending = [source_flop[n] for n in reads if n in source_flop and source_flop[n] != register and source_flop[n] not in flop_of]
            if pending:
                continue
            points = []
            for net in reads:
                if net in source_flop:
                    if source_flop[net] in flop_of:
                        points.append(place(flop_of[source_flop[net]]))
                else:
                    point = home([chosen_net[net]])
                    if point:
                        points.append(point)
            sibling = re.sub(r"\[\d+\]", "[0]", register)
            if sibling != register and place(sibling):
                points.append(place(sibling))
            point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            candidates = sorted((abs(x - point[0]) + abs(y - point[1]), name) for name, (master, x, y, group) in spares.items()
                                if master == "sg13g2_sdfrbpq_1" and name not in used and name in chain_of
                                and clock_of(name) == args.clock)
            if not candidates:
                raise SystemExit(f"no spare flip-flop on {args.clock} left in a scan chain of {args.chains_in}")
            flop_of[register] = candidates[0][1]
            used.add(candidates[0][1])
            waiting.remove(register)
            progress = True
        if not progress:
            raise SystemExit(f"new registers that read each other: {waiting}")
    print("patch: flip-flops " + ", ".join(f"{r} -> {s}" for r, s in sorted(flop_of.items())))

    # nets of the patch: cuts keep their base net, new registers' outputs and the
    # mapped logic's nets are new
    port_net = {}
    for net in patch["cuts"]:
        port_net[verilog_name(net)] = chosen_net[net]
    q_net = {}
    for register, spare in flop_of.items():
        q_net[register] = base.cells[spare][1].get("Q")
        if not q_net[register]:
            raise SystemExit(f"{spare} is in a scan chain, but its Q drives no net in the base")
    for net, key in patch["new_sources"].items():
        port_net[verilog_name(net)] = q_net[key.rsplit("/", 1)[0]]
    targets = {t["net"]: t for t in patch["targets"]}
    for net in targets:
        port_net.setdefault(verilog_name(net), chosen_net.get(net, f"{args.prefix}{verilog_name(net)[2:]}"))
    existing = set(drivers) | set(loads)
    for net in port_net.values():
        if net not in existing and net not in chosen_net.values():
            new_nets.add(net)

    def net_of(net):
        if net in port_net:
            return port_net[net]
        name = f"{args.prefix}{net}"
        new_nets.add(name)
        return name

    gates = []
    order = []
    driven_by = {}
    for name, (master, pins) in mapped.cells.items():
        outputs = library[master]["outputs"]
        for pin in outputs:
            driven_by[pins[pin]] = name
    placed_gate = {}

    def gate_point(name):
        master, pins = mapped.cells[name]
        points = []
        for pin, net in pins.items():
            real = net_of(net)
            if net in driven_by and driven_by[net] in placed_gate:
                points.append(place(placed_gate[driven_by[net]]))
            elif real in drivers and place(drivers[real][0]):
                points.append(place(drivers[real][0]))
            for register, spare in flop_of.items():
                if q_net.get(register) == real or patch["flops"][register]["pins"].get("D") == next((k for k, v in port_net.items() if v == real), None):
                    points.append(place(spare))
            for target in patch["targets"]:
                if port_net.get(verilog_name(target["net"])) == real and target["register"] not in flop_of and place(target["register"]):
                    points.append(place(target["register"]))
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None

    # gates that only their own kind can take go first, so stand-ins leave those spares free
    phases = [[g for g in sorted(mapped.cells) if mapped.cells[g][0] not in STAND_INS],
              [g for g in sorted(mapped.cells) if mapped.cells[g][0] in STAND_INS]]
    for remaining in phases:
        while remaining:
            ready = [g for g in remaining if all(net not in driven_by or driven_by[net] in placed_gate or driven_by[net] not in remaining
                                                 or driven_by[net] == g
                                                 for pin, net in mapped.cells[g][1].items() if pin in library[mapped.cells[g][0]]["inputs"])]
            if not ready:
                raise SystemExit("the mapped patch has a loop")
            for g in ready:
                master, pins = mapped.cells[g]
                # a gate with nothing placed around it yet goes beside the changed registers
                point = gate_point(g) or anchor
                kinds = STAND_INS.get(master, [(master, None)])
                spare, pinmap = nearest(kinds, point, used)
                used.add(spare)
                placed_gate[g] = spare
                spare_master = spares[spare][0]
                if pinmap is None:
                    pinmap = {pin: pin for pin in library[master]["inputs"]}
                for pin in library[master]["inputs"]:
                    edits.append((spare, pinmap[pin], net_of(pins[pin])))
                (out,) = library[master]["outputs"]
                (spare_out,) = library[spare_master]["outputs"]
                edits.append((spare, spare_out, net_of(pins[out])))
                gates.append((g, master, spare, spare_master))
                remaining.remove(g)

    # changed registers take the new logic on D
    for net, target in targets.items():
        register = target["register"]
        real = port_net[verilog_name(net)]
        if register in flop_of:
            continue
        edits.append((register, target["pin"], real))
    # new registers: D and reset as the new netlist has them
    for register, spare in flop_of.items():
        pins = patch["flops"][register]["pins"]
        for pin in ("D", "RESET_B"):
            edits.append((spare, pin, port_net[verilog_name(pins[pin])]))

    # the record's order is the netlist's: each flip-flop of a chain that the
    # change uses takes its scan input from the one before
    for chain in sorted({chain_of[spare] for spare in flop_of.values()}):
        names = next(names for head, names in blocks if head[1] == chain)
        for index in range(1, len(names)):
            source, _, _ = trace_back(base, library, base.cells[names[index]][1]["SCD"], lambda other: False)
            if source != names[index - 1]:
                raise SystemExit(f"{names[index]} takes its scan input from {source}, not from {names[index - 1]}")

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # each spare reads the proved equal of a cut net whose driver lies nearest to
    # it, and that has room under the library's fanout limit
    equals = {chosen_net[net]: candidates for net, candidates in patch["cuts"].items()}
    fanout = {net: len(pins) for net, pins in loads.items()}

    def chosen_here(instance, pin):
        return instance.startswith("spare_") and pin != "Q" and pin not in library[spares[instance][0]]["outputs"]
    for instance, pin, net in edits:
        if instance in base.cells and pin in library[base.cells[instance][0]]["inputs"]:
            old = base.cells[instance][1].get(pin)
            if old:
                fanout[old] -= 1
            if not chosen_here(instance, pin):
                fanout[net] = fanout.get(net, 0) + 1

    def nearest_equal(net, instance):
        if isinstance(net, list):
            equals[tuple(net)] = net
            net = tuple(net)
        if net not in equals or not place(instance):
            return net

        def cost(candidate):
            driver = drivers.get(candidate)
            point = place(driver[0]) if driver else None
            return distance(point, place(instance)) if point else float("inf")
        for candidate in sorted(equals[net], key=cost):
            if fanout.get(candidate, 0) < args.max_fanout:
                fanout[candidate] = fanout.get(candidate, 0) + 1
                return candidate
        raise SystemExit(f"every net equal to {net} drives {args.max_fanout} pins already")
    edits = [(instance, pin, nearest_equal(net, instance) if chosen_here(instance, pin) else net) for instance, pin, net in edits]

    # an input port that only the change reads gets a spare buffer, as every port has one
    buffered = {}
    for net in sorted({net for instance, pin, net in edits if net in base.inputs}):
        readers = [instance for instance, pin, other in edits if other == net]
        points = [place(r) for r in readers if place(r)]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spare, _ = nearest([("sg13g2_buf_8", None)], point, used)
        used.add(spare)
        name = f"{args.prefix}{verilog_name(net)[2:]}"
        new_nets.add(name)
        buffered[net] = (spare, name)
        gates.append(("port buffer", "sg13g2_buf_8", spare, "sg13g2_buf_8"))
    edits = [(instance, pin, buffered[net][1] if net in buffered else net) for instance, pin, net in edits]
    for net, (spare, name) in buffered.items():
        edits += [(spare, "A", net), (spare, "X", name)]

    # the edit as layout commands, and its record
    lines = []
    for net in sorted(new_nets):
        lines.append(f"eco_net {{{net}}}")
    for move in patch["tie_moves"]:
        lines.append(f"eco_pin {{{move['from'].rsplit('/', 1)[0]}}} {move['from'].rsplit('/', 1)[1]} {{}}")
        lines.append(f"eco_pin {{{move['to'].rsplit('/', 1)[0]}}} {move['to'].rsplit('/', 1)[1]} {{{move['net']}}}")
    for instance, pin, net in edits:
        lines.append(f"eco_pin {{{instance}}} {pin} {{{net}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    with open(args.record, "w") as out:
        out.write("role,spare,group,master,stands_for,register\n")
        for register, spare in sorted(flop_of.items()):
            out.write(f"register,{spare},{spares[spare][3]},{spares[spare][0]},sg13g2_sdfrbpq_1,{register}\n")
        for g, master, spare, spare_master in gates:
            out.write(f"gate,{spare},{spares[spare][3]},{spare_master},{master},\n")
    with open(args.chains, "w") as out:
        for head, names in blocks:
            out.write(" ".join(head) + "\n")
            for name in names:
                out.write("  " + name.replace("[", "\\[").replace("]", "\\]") + "\n")
    with open(args.spares_in) as source, open(args.spares, "w") as out:
        for index, line in enumerate(source):
            if index == 0 or line.split(",")[0] not in used:
                out.write(line)
    record = {
        "registers": [{"register": register, "spare": spare, "group": spares[spare][3],
                       "clock": clock_of(spare), "chain": chain_of[spare], "scan_enable": base.cells[spare][1].get("SCE"),
                       "pins": {pin: net for instance, pin, net in edits if instance == spare}}
                      for register, spare in sorted(flop_of.items())],
        "gates": [{"spare": spare, "group": spares[spare][3], "master": spare_master, "stands_for": master,
                   "pins": {pin: net for instance, pin, net in edits if instance == spare}}
                  for g, master, spare, spare_master in gates],
        "changed": [{"register": instance, "pin": pin, "net": net, "was": base.cells[instance][1].get(pin)}
                    for instance, pin, net in edits if instance in base.cells and not instance.startswith("spare_")],
        "taps": sorted(set(chosen_net[n] for n in patch["cuts"])),
        "ties": patch["tie_moves"],
    }
    json.dump(record, open(args.record.rsplit(".", 1)[0] + ".json", "w"), indent=1)
    pins = [f"{spare}/Q" for spare in sorted(flop_of.values())]
    pins += [f"{spare}/{pin}" for g, master, spare, spare_master in gates for pin in library[spare_master]["outputs"]]
    pins += [f"{instance}/{pin}" for instance, pin, net in edits if instance in base.cells and not instance.startswith("spare_")]
    # tie cells give a constant, which has no path to time
    pins += [f"{move['to']} constant" for move in patch["tie_moves"]]
    open(args.record.rsplit("/", 1)[0] + "/patch_pins.txt", "w").write("\n".join(pins) + "\n")
    print(f"patch: {len(flop_of)} spare flip-flops and {len(gates)} spare gates, in groups "
          f"{' '.join(sorted({spares[s][3] for s in used}))}; {len(edits)} pin edits, {len(new_nets)} new nets")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    a = sub.add_parser("analyse")
    a.add_argument("--base", required=True)
    a.add_argument("--new", required=True)
    a.add_argument("--liberty", nargs="+", required=True)
    a.add_argument("--lef", nargs="*", default=[])
    a.add_argument("--ties", help="LOW:HIGH cell names with {bit}")
    a.add_argument("--scope", default=".*", help="registers whose next state is proved the same")
    a.add_argument("--base-record", help="the record of an earlier change in metal that the base carries")
    a.add_argument("--spare-prefix", default="spare_")
    a.add_argument("--candidates", type=int, default=64)
    a.add_argument("--out", required=True)
    a.add_argument("--rtl", required=True)
    b = sub.add_parser("assign")
    b.add_argument("--patch", required=True)
    b.add_argument("--mapped", required=True)
    b.add_argument("--base", required=True)
    b.add_argument("--def", dest="def_", required=True)
    b.add_argument("--liberty", nargs="+", required=True)
    b.add_argument("--clock", default="clk_ahb")
    b.add_argument("--tcl", required=True)
    b.add_argument("--record", required=True)
    b.add_argument("--chains", required=True)
    b.add_argument("--chains-in", required=True)
    b.add_argument("--spares-in", required=True)
    b.add_argument("--spares", required=True)
    b.add_argument("--prefix", default="metal_")
    b.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()
    if args.step == "analyse":
        analyse(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()
