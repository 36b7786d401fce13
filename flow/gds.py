"""Streams a routed DEF to GDS with the layouts of its cells and macros merged in.

Run as: klayout -zz -r flow/gds.py -rd layout_def=DEF -rd out=GDS -rd top=NAME
        -rd lyt=TECH.lyt -rd lefs="LEF ..." -rd gds="GDS ..."
"""
import os
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
# the LEF files are named in full, since the technology's paths count from the DEF's folder
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(lyt), config.map_file)

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# every cell that the DEF placed takes its drawn layout from the GDS files
wanted = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()}
found = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in wanted or cell.name in found:
            continue
        target = wanted[cell.name]
        target.clear()
        target.copy_tree(cell)
        found.add(cell.name)

missing = sorted(name for name in set(wanted) - found
                 if not name.startswith("VIA") and "_VIA" not in name and not name.startswith("via"))
used = {layout.cell(index).name for index in top_cell.each_child_cell()}
missing = [name for name in missing if name in used]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
layout.write(out)
print(f"gds: {out} written with {len(found)} cell layouts")
