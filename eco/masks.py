import collections
import sys

import klayout.db as db

base_path, eco_path = sys.argv[1:3]
top_name = "sld_decoder"

# the layers that a metal-only change on met1 to met3 may redraw; li1 and mcon carry the router's pin vias
routed = {(67, 20), (67, 44), (68, 20), (68, 44), (69, 20), (69, 44), (70, 20)}
names = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 44): "mcon",
    (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3", (70, 44): "via3",
    (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
}

base = db.Layout()
base.read(base_path)
eco = db.Layout()
eco.read(eco_path)
base_top = base.cell(top_name)
eco_top = eco.cell(top_name)
faults = []


def placements(top):
    found = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if not name.startswith("VIA_"):
            found[(name, str(inst.dcplx_trans))] += 1
    return found


# cells and their places
base_cells = placements(base_top)
eco_cells = placements(eco_top)
removed = base_cells - eco_cells
added = eco_cells - base_cells
print(f"masks: {sum(base_cells.values())} cells in the base, {sum(eco_cells.values())} in the change, "
      f"{sum(removed.values())} removed or moved, {sum(added.values())} added or moved")
for (name, trans), count in list(removed.items())[:10]:
    print(f"masks: base only: {name} {trans}")
for (name, trans), count in list(added.items())[:10]:
    print(f"masks: change only: {name} {trans}")
if removed or added:
    faults.append("cells added, removed or moved")


def region(layout, cell, info, flat):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), 0
    if flat:
        shapes = cell.begin_shapes_rec(index)
        shapes.unselect_cells("sky130_*")
    else:
        shapes = cell.shapes(index)
    result = db.Region(shapes)
    return result, result.count()


# cell drawings, which both files take from the kit
infos = {(info.layer, info.datatype): info for layout in (base, eco) for info in layout.layer_infos()}
for cell in base.each_cell():
    if cell.name == top_name or cell.name.startswith("VIA_"):
        continue
    other = eco.cell(cell.name)
    if other is None:
        continue
    for key, info in infos.items():
        if not (region(base, cell, info, False)[0] ^ region(eco, other, info, False)[0]).is_empty():
            faults.append(f"cell {cell.name} drawn differently on {names.get(key, key)}")

# routing, vias and pins of the block, layer by layer
print(f"{'layer':<14} {'base':>9} {'change':>9} {'xor':>7} {'xor um2':>10}")
for key in sorted(infos):
    info = infos[key]
    base_region, base_count = region(base, base_top, info, True)
    eco_region, eco_count = region(eco, eco_top, info, True)
    if not base_count and not eco_count:
        continue
    difference = base_region ^ eco_region
    label = f"{names.get(key, '')} {key[0]}/{key[1]}".strip()
    area = difference.area() * base.dbu * base.dbu
    state = ""
    if not difference.is_empty():
        state = "changed" if key in routed else "HELD LAYER CHANGED"
        if key not in routed:
            faults.append(f"{label} changed")
    print(f"{label:<14} {base_count:>9} {eco_count:>9} {difference.count():>7} {area:>10.3f} {state}")

if faults:
    for fault in faults:
        print(f"masks: FAIL {fault}")
    sys.exit(1)
print("masks: only the routing layers from li1 to met3 changed, and every cell stands where it stood")
