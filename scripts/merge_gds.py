# Lubango-BTB GDS merge

import re
import sys

import pya


def fail(message):
    print(f"gds: FAILED, {message}")
    sys.exit(1)


# read the DEF with the platform's layer map and every LEF by its full path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {top.name} with {layout.cells()} cells")

# drop the LEF views of the cells, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# the cells' layouts from the kit
for path in cells.split():
    layout.read(path)
    print(f"gds: merged {path}")

# copy the top cell alone, so that unused library cells stay out
merged = pya.Layout()
merged.dbu = layout.dbu
final = merged.create_cell(top.name)
final.copy_tree(top)

# Cells left empty must be the macros that ship no layout. Anything else
# is a cell without GDS, which the merge must not hide.
empty_allowed = re.compile(allow_empty)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != final.cell_index()]
missing = [name for name in empty if not empty_allowed.fullmatch(name)]
for name in empty:
    print(f"gds: {name} has no layout{'' if name in missing else ', allowed'}")
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
orphans = [cell.name for cell in merged.each_cell() if cell.cell_index() != final.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside the top: {' '.join(orphans[:10])}")

# Copy each pin shape (datatype 251) onto its drawn layer (datatype 0). The
# DEF reader writes pins on the pin datatype alone, and the wires that meet
# them stop at the pin's edge.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 251:
        continue
    drawn = merged.layer(info.layer, 0)
    for shape in final.shapes(index).each():
        final.shapes(drawn).insert(shape)
        copied += 1
print(f"gds: copied {copied} pin shapes onto their drawn layers")

# write without the date, so that a rebuild gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"gds: wrote {out}")
