# GDS merge

import sys

import klayout.db as db

# Run as: klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd design=DEF -rd lefs="LEF ..." -rd cells="GDS ..." -rd out=GDS
lef_files = lefs.split()
cell_files = cells.split()

# Read the routed design with the technology's layer map
# The LEF files are given with their full paths, because the technology file finds them from
# the DEF's folder, and a GDS streamed without them loses its vias with only a warning.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"merge: read {design} with {len(lef_files)} LEF files, top cell {top.name}")

# Replace the abstract cells by their layouts
# Every cell of the design but the vias is emptied and filled again from the cell libraries.
abstract = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstract.add(cell.name)
        cell.clear()
filled = set()
for path in cell_files:
    library = db.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    filled |= names & abstract
    layout.read(path)
    print(f"merge: read {path}")
missing = sorted(abstract - filled)
if missing:
    print(f"merge: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

# Put the mirrored macros back in their places
# The DEF reader mirrors an FS macro about its own origin without shifting it up by its height,
# so a macro turned MX lands below its place, and one turned MY lands left of it. Each macro is
# found by its instance name and moved until the centre of its layout meets the centre that the
# DEF gives it, and the merge fails if any is still off.
import re
macro_sizes = {}
for path in lef_files:
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name and name.startswith("sky130_sram"):
            macro_sizes[name] = (float(found.group(1)), float(found.group(2)))
places = []
for line in open(design):
    found = re.match(r"\s*-\s+(\S+)\s+(sky130_sram\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if found:
        width, height = macro_sizes[found.group(2)]
        if found.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(found.group(3)) / 1000.0
        y = int(found.group(4)) / 1000.0
        places.append((found.group(1), found.group(2), x + width / 2, y + height / 2))
macros = {inst.property(1): inst for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram")}
moved = 0
for name, master, centre_x, centre_y in places:
    if name not in macros or macros[name].cell.name != master:
        print(f"merge: no {master} named {name} in the layout")
        sys.exit(1)
    centre = macros[name].dbbox().center()
    shift = db.DTrans(centre_x - centre.x, centre_y - centre.y)
    if abs(shift.disp.x) > 0.001 or abs(shift.disp.y) > 0.001:
        macros[name].transform(shift)
        moved += 1
macros = {inst.property(1): inst for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram")}
for name, master, centre_x, centre_y in places:
    centre = macros[name].dbbox().center()
    if abs(centre.x - centre_x) >= 0.001 or abs(centre.y - centre_y) >= 0.001:
        print(f"merge: {name} is not at its place ({centre_x:.3f}, {centre_y:.3f})")
        sys.exit(1)
if len(places) != len(macros):
    print(f"merge: {len(macros)} macros in the layout, {len(places)} in the design")
    sys.exit(1)

# Drop the instance names
# They served only to find the macros, and the GDS keeps no property of an instance.
for inst in top.each_inst():
    inst.delete_property(1)
print(f"merge: {len(places)} macros at their places, {moved} moved")

# Copy the pin shapes to the drawing layers
# Ports come as pin shapes (datatype 16) only, and the kit's rule deck and a block above read
# metal on datatype 20.
copied = 0
for metal in range(67, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"merge: {copied} pin shapes copied to the drawing layers")

# Write the design alone
# Library cells that the design does not use stay out of the file.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"merge: wrote {out} with {layout.cells()} cells")
