import argparse

from common import Failed, need, run

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="level and mode")
parser.add_argument("--layout", required=True, help="the session with slow and fast loaded")
parser.add_argument("--alone", nargs="+", required=True, help="CORNER=FILE, a session with that corner alone")
parser.add_argument("--tolerance", type=float, default=0.0001, help="ns")
args = parser.parse_args()


def read(path):
    references, slacks = {}, {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if words and words[0] == "REFERENCE" and len(words) == 9:
            _, label, clock, corner, pin, _, latency, _, mean = words
            references[(label, clock, corner)] = (pin, float(latency), float(mean))
        elif words and words[0] == "SLACK" and len(words) == 5:
            _, label, corner, name, slack = words
            slacks[(label, corner, name)] = None if slack == "none" else float(slack)
        else:
            raise Failed(f"{path}:{number}: unread line {line.strip()}")
    if not references or not slacks:
        raise Failed(f"{path} holds no references or no slacks")
    return references, slacks


def differences(slacks, first, second, corner):
    found = {}
    for (label, at, name), value in slacks.items():
        if label != first or at != corner:
            continue
        other = slacks.get((second, corner, name), "missing")
        if other == "missing":
            raise Failed(f"{name} at {corner} is timed with {first} only")
        if (value is None) != (other is None):
            raise Failed(f"{name} at {corner}: {value} with {first}, {other} with {second}")
        if value is not None:
            found[name] = other - value
    if not found:
        raise Failed(f"no port slack at {corner} for {first}")
    return found


def main(check):
    layout_refs, layout_slacks = read(args.layout)
    clocks = sorted({clock for (label, clock, _) in layout_refs if label == "loaded"})
    print(f"{'clock':9s} {'corner':6s} {'register, slow and fast loaded':44s} {'latency':>8s} {'register, this corner alone':44s} {'latency':>8s} {'mean':>8s} {'moved':>8s}")
    for item in args.alone:
        corner, path = item.split("=", 1)
        refs, slacks = read(path)

        # the layout's budgets timed at this corner alone, against the corner's own
        moved = differences(slacks, "loaded", "forced", corner)
        for clock in clocks:
            own_pin, own_latency, mean = refs[("loaded", clock, corner)]
            layout_pin, layout_latency, _ = refs[("forced", clock, corner)]
            if layout_pin != layout_refs[("loaded", clock, "slow")][0]:
                raise Failed(f"{path} forced {layout_pin}, not the layout's register of {clock}")
            print(f"{clock:9s} {corner:6s} {layout_pin:44s} {layout_latency:8.4f} {own_pin:44s} {own_latency:8.4f} {mean:8.4f} {layout_latency - own_latency:+8.4f}")
        worst = max(moved, key=lambda name: abs(moved[name]))
        check.figure(f"largest_difference_{args.label}_{corner}_ns", abs(moved[worst]))
        check.note(f"{corner}: port slack with the registers of slow and fast less the corner's own, at most {moved[worst]:+.4f} ns ({worst})")

        # the flow's own choice at a corner must time exactly as the session at that corner alone
        if ("nearest_" + corner) in {label for (label, _, _) in layout_refs}:
            for clock in clocks:
                nearest = layout_refs[("nearest_" + corner, clock, corner)][0]
                own = refs[("loaded", clock, corner)][0]
                if nearest != own:
                    check.miss(f"{args.label} {clock} at {corner}: the flow takes {nearest}, a session at {corner} alone {own}")
            for (label, at, name), value in layout_slacks.items():
                if label != "nearest_" + corner or at != corner:
                    continue
                alone = slacks.get(("loaded", corner, name), "missing")
                if alone == "missing" or (value is None) != (alone is None):
                    check.miss(f"{args.label} {name} at {corner}: {value} in the flow, {alone} alone")
                elif value is not None and abs(value - alone) > args.tolerance + 1e-9:
                    check.miss(f"{args.label} {name} at {corner}: {value:.4f} ns in the flow, {alone:.4f} ns alone")


run("port-references", main)
