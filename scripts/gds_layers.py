# Lubango-BTB layers that differ between two GDS files

import re
import sys
import time

import pya


def fail(message):
    print(f"gds_layers: FAILED, {message}")
    sys.exit(1)


# layer names from the kit's layer properties
names = {}
for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", open(properties).read()):
    names[(int(layer), int(datatype))] = name.strip()

# read both layouts
layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has no single top cell")
    layouts.append(layout)
    print(f"gds_layers: read {path}, top cell {layout.top_cell().name}")
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

# compare each layer, flattened, by XOR
store = pya.DeepShapeStore()
changed = []
lines = [f"{'layer':<12} {'name':<16} {'before':>12} {'after':>12} {'XOR':>10}"]
for key in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(pya.LayerInfo(*key))
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    started = time.time()
    difference = (regions[0] ^ regions[1]).count()
    name = names.get(key, "-")
    if difference:
        changed.append(name)
    lines.append(f"{key[0]:>5}/{key[1]:<6} {name:<16} {regions[0].count():>12} {regions[1].count():>12} {difference:>10}")
    print(f"gds_layers: {name} compared in {time.time() - started:.1f} s")
lines.append(f"{len(changed)} of {len(keys)} layers differ: {', '.join(changed) if changed else 'none'}")
with open(report, "w") as file:
    file.write(f"layers of {after} against {before}\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
