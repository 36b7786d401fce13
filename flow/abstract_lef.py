"""Opens the supply straps in the TopMetal1 obstruction of a block's abstract,
and gives its inputs a gate area for the top's antenna repair.

Usage: abstract_lef.py LEF. The top joins the block's TopMetal1 supply pins from
TopMetal2 with vias along their whole length, so the obstruction on TopMetal1
keeps out only the space between the straps, less the layer's spacing.
"""
import re
import sys

LAYER = "TopMetal1"
SPACING = 1.64
# the gate area of a port buffer's input, sg13g2_buf_4
GATE_AREA = 0.3


def main(path):
    text = open(path).read()
    straps = []
    for pin in ("VDD", "VSS"):
        block = re.search(rf"\n  PIN {pin}\n(.*?)\n  END {pin}", text, re.S)
        if not block:
            sys.exit(f"abstract_lef: no pin {pin} in {path}")
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n?)+)", block.group(1)):
            if layer != LAYER:
                continue
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", rects):
                x1, y1, x2, y2 = map(float, rect)
                straps.append((x1, x2))
    straps = sorted(set(straps))
    if not straps:
        sys.exit(f"abstract_lef: no {LAYER} supply straps in {path}")

    start = text.index("\n  OBS\n")
    obstruction = re.compile(rf"(\n    LAYER {LAYER} ;\n)((?:\s+RECT[^;]*;\n)+)").search(text, start)
    if not obstruction:
        sys.exit(f"abstract_lef: no {LAYER} obstruction in {path}")
    die = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    width, height = float(die.group(1)), float(die.group(2))

    rects = []
    left = 0.0
    for x1, x2 in straps:
        right = x1 - SPACING
        if right > left:
            rects.append((left, right))
        left = max(left, x2 + SPACING)
    if left < width:
        rects.append((left, width))
    body = "".join(f"     RECT  {a:.3f} 0 {b:.3f} {height:.3f} ;\n" for a, b in rects)
    text = text[:obstruction.start(2)] + body + text[obstruction.end(2):]
    # Inputs without antenna figures get a gate area, so that the top's antenna
    # repair sees the gates behind them instead of an open end.
    def gate_area(match):
        block = match.group(0)
        if "DIRECTION INPUT" in block and "ANTENNAGATEAREA" not in block and "USE SIGNAL" in block:
            block = block.replace("    DIRECTION INPUT ;", f"    DIRECTION INPUT ;\n    ANTENNAGATEAREA {GATE_AREA} ;", 1)
        return block
    text = re.sub(r"\n  PIN (\S+)\n.*?\n  END \1\n", gate_area, text, flags=re.S)
    open(path, "w").write(text)
    print(f"abstract_lef: {LAYER} obstruction opened over {len(straps)} supply straps")


if __name__ == "__main__":
    main(sys.argv[1])
