import glob
import hashlib
import json
import os
import re
import sys
import time
import tomllib


class Failed(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.4g}"
        label = os.environ.get("SUPPLY_LABEL")
        if label:
            name = f"{name}_{label}"
        print(f"FIGURE {name} {value}", flush=True)

    def note(self, text):
        print(f"note: {text}", flush=True)

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}", flush=True)

    def limit(self, name, value, bound, above_fails=True):
        self.figure(name, value)
        if (value > bound) if above_fails else (value < bound):
            self.miss(f"{name} {value:.4g} against {bound:.4g}")


def load_config(path):
    """A sign-off configuration with the tables of the files it includes."""
    config = tomllib.load(open(need(path), "rb"))
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge_tables(config, load_config(name))
    return config


def merge_tables(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge_tables(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into.setdefault(key, value)


def need(path):
    if not path or not os.path.isfile(path):
        raise Failed(f"missing file {path}")
    return path


def run(name, body):
    # any fault of the check itself is a failure, never a pass
    check = Check(name)
    start = time.time()
    try:
        body(check)
    except Failed as fault:
        print(f"{name}: {fault}")
        print(f"{name}: FAIL")
        sys.exit(1)
    except Exception as fault:
        print(f"{name}: crashed: {type(fault).__name__}: {fault}")
        print(f"{name}: FAIL")
        sys.exit(1)
    print(f"{name}: {time.time() - start:.0f} s")
    if check.misses:
        print(f"{name}: FAIL ({len(check.misses)} misses)")
        sys.exit(1)
    print(f"{name}: PASS")


def signoff_run(level, needs, check=None):
    """The newest sign-off output folder of a level that holds every file in needs."""
    override = os.environ.get(f"RUN_{level}")
    if override:
        candidates = [override]
    else:
        candidates = [f"build/signoff/{level}", f"build/checks/signoff/{level}"]
        candidates += [path for path in glob.glob(f"build/signoff/{level}_*") if os.path.isdir(path)]
    found = []
    for folder in candidates:
        if all(os.path.isfile(os.path.join(folder, item)) for item in needs):
            found.append((os.path.getmtime(os.path.join(folder, needs[0])), folder))
    if not found:
        raise Failed(f"no sign-off output of {level} holds {' '.join(needs)} (looked in {' '.join(candidates)})")
    folder = max(found)[1]
    corner = os.environ.get("SUPPLY_CORNER")
    if corner:
        ran = power_corner(folder)
        if ran != corner:
            raise Failed(f"{folder} ran power at {ran}, not at {corner}")
    if check:
        check.note(f"{level}: read {folder}")
        built = f"build/{level}/6_final.def"
        layout = os.path.join(folder, "layout/final.def")
        report = os.path.join(folder, "report.json")
        if os.path.isfile(built) and os.path.isfile(report):
            inputs = json.load(open(report)).get("inputs", {})
            if built in inputs and inputs[built] != hashlib.sha256(open(built, "rb").read()).hexdigest():
                check.note(f"{level}: {folder} was run on another layout than {built} holds now")
        elif os.path.isfile(built) and os.path.isfile(layout) and os.path.getmtime(layout) < os.path.getmtime(built):
            check.note(f"{level}: {folder} was run on a layout older than {built}")
    return folder


def estimates(folder, check):
    """Echo what the sign-off run says it estimated, such as a block's power."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        check.note(f"{folder} has no report.json")
        return
    checks = json.load(open(report)).get("checks", {})
    for name in ("power", "ir"):
        for text in checks.get(name, {}).get("notes", []):
            if "estimate" in text:
                check.note(f"{folder} {name}: {text}")


def power_corner(folder):
    """The corner at which a sign-off run took its power, from its report."""
    path = need(os.path.join(folder, "report.json"))
    items = json.load(open(path)).get("checks", {}).get("power", {}).get("items", [])
    for item in items:
        found = re.search(r"\bcorner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and found:
            return found.group(1)
    raise Failed(f"{path}: no corner in the power check's total")


def report_figure(folder, check_name, figure):
    path = need(os.path.join(folder, "report.json"))
    value = json.load(open(path)).get("checks", {}).get(check_name, {}).get("figures", {}).get(figure, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Failed(f"{path}: no figure {figure} in {check_name}")
    return float(value)


def hardened_power(check, macro, config, top_folder):
    """A top counts a typed power for each copy of a hardened block. That figure
    must cover the block's latest sign-off run, both in the configuration that
    the next top run takes and in the top run that is read now."""
    table = load_config(config).get("power", {}).get("macro_mw", {})
    if macro not in table:
        raise Failed(f"{config}: no power.macro_mw.{macro}")
    typed = float(table[macro])
    own = report_figure(signoff_run(macro, ["report.json"], check), "power", "power_mw")
    check.figure(f"typed_power_mw_{macro}", typed)
    check.figure(f"own_power_mw_{macro}", own)
    if own > typed:
        check.miss(f"{macro} draws {own:.4g} mW in its own run, over the {typed:.4g} mW that {config} counts for each copy")

    copies = 0
    path = need(os.path.join(top_folder, "power/instances.tsv"))
    with open(path) as instances:
        for line in instances:
            if line.split("\t")[1:2] == [macro]:
                copies += 1
    if copies == 0:
        raise Failed(f"{path}: no instance of {macro}")
    counted = report_figure(top_folder, "power", "macro_power_mw")
    check.note(f"{top_folder} counts {counted:.4g} mW for its macros, {copies} of them {macro}")
    if counted < copies * own * (1 - 1e-6):
        check.miss(f"{top_folder} counts {counted:.4g} mW for its macros, under {copies} x {own:.4g} mW of {macro}")
    return own, typed


def lef_layers(path):
    """Layer name to its properties: type, width, pitch, direction, dc (DCCURRENTDENSITY AVERAGE)."""
    layers = {}
    current = None
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1]}
            layers[words[1]] = current
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1]
        elif current is not None and words[0] == "WIDTH" and "width" not in current:
            current["width"] = float(words[1])
        elif current is not None and words[0] == "PITCH" and "pitch" not in current:
            current["pitch"] = float(words[1])
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            current["dc"] = float(words[2])
    return layers


def lef_vias(paths, cut_layers):
    """Fixed via name to (cut layer, number of cuts) from the LEF files."""
    vias = {}
    for path in paths:
        name = None
        layer = None
        for line in open(need(path)):
            words = line.split()
            if len(words) >= 2 and words[0] in ("VIA", "Via") and words[-1] != ";":
                name = words[1]
                layer = None
            elif name and words and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words and words[0] == "LAYER":
                layer = words[1]
            elif name and words and words[0] == "RECT" and layer in cut_layers:
                cut, count = vias.get(name, (layer, 0))
                vias[name] = (layer, count + 1)
    return vias


def lef_supply_pins(paths):
    """Macro name to (width, height, {pin: [(layer, x1, y1, x2, y2)]}) for its power and ground pins."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(need(path)):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = [0.0, 0.0, {}]
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro[0], macro[1] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                shapes = []
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macro[2][pin] = shapes
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def place_box(box, place, orient, width, height):
    x1, y1, x2, y2 = box
    X, Y = place
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (X + x, Y + y), "S": (X + width - x, Y + height - y),
            "FN": (X + width - x, Y + y), "FS": (X + x, Y + height - y),
            "W": (X + height - y, Y + x), "E": (X + y, Y + width - x),
            "FW": (X + y, Y + x), "FE": (X + height - y, Y + width - x),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def liberty_cells(paths):
    """Cell name to {'kind': ff|latch|gate|logic|macro, 'outputs': [...], 'inputs': [...], 'clocks': [...]}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in open(need(path)):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and depth <= 1:
                cell = {"kind": "logic", "outputs": [], "inputs": [], "clocks": []}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r"ff\s*\(|ff_bank\s*\(", text):
                    cell["kind"] = "ff"
                elif re.match(r"latch\s*\(|latch_bank\s*\(", text) and cell["kind"] != "gate":
                    cell["kind"] = "latch"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                elif text.startswith("is_macro_cell") and "true" in text:
                    cell["kind"] = "macro"
                elif pin and re.match(r"direction\s*:\s*\"?output", text):
                    cell["outputs"].append(pin)
                elif pin and re.match(r"direction\s*:\s*\"?input", text):
                    cell["inputs"].append(pin)
                elif pin and re.match(r"clock\s*:\s*true", text):
                    cell["clocks"].append(pin)
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
            elif pin is not None and depth <= pin_depth:
                pin = None
    return cells


if __name__ == "__main__":
    # print the sign-off folder of a level for make: common.py LEVEL FILE...
    try:
        print(signoff_run(sys.argv[1], sys.argv[2:]))
    except Failed as fault:
        print(f"missing-run-of-{sys.argv[1]}")
        print(fault, file=sys.stderr)
