import re
import sys

LAYER = "TopMetal2"
# wide TopMetal2 keeps 5 um apart, so a chip wire as wide as the tap can land on it
SPACING = 5.0


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = hole
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    top, bottom = min(y2, b2), max(y1, b1)
    if a1 > x1:
        pieces.append((x1, bottom, a1, top))
    if a2 < x2:
        pieces.append((a2, bottom, x2, top))
    return pieces


def main(path):
    text = open(path).read()
    die = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not die:
        sys.exit(f"abstract_taps: no SIZE in {path}")
    width, height = float(die.group(1)), float(die.group(2))

    taps = []
    for pin in ("VDD", "VSS"):
        block = re.search(rf"\n  PIN {pin}\n(.*?)\n  END {pin}", text, re.S)
        if not block:
            sys.exit(f"abstract_taps: no pin {pin} in {path}")
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n?)+)", block.group(1)):
            if layer == LAYER:
                for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", rects):
                    taps.append(tuple(map(float, rect)))
    if not taps:
        sys.exit(f"abstract_taps: no {LAYER} supply taps in {path}")

    holes = []
    for x1, y1, x2, y2 in taps:
        if y1 < height - y2:
            holes.append((x1 - SPACING, 0.0, x2 + SPACING, y2))
        else:
            holes.append((x1 - SPACING, y1, x2 + SPACING, height))
    rects = [(0.0, 0.0, width, height)]
    for hole in holes:
        rects = [piece for rect in rects for piece in subtract(rect, hole)]

    start = text.index("\n  OBS\n")
    obstruction = re.compile(rf"(\n    LAYER {LAYER} ;\n)((?:\s+RECT[^;]*;\n)+)").search(text, start)
    if not obstruction:
        sys.exit(f"abstract_taps: no {LAYER} obstruction in {path}")
    body = "".join(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in sorted(rects))
    text = text[:obstruction.start(2)] + body + text[obstruction.end(2):]
    open(path, "w").write(text)
    print(f"abstract_taps: {LAYER} obstruction opened over {len(taps)} supply taps")


if __name__ == "__main__":
    main(sys.argv[1])
