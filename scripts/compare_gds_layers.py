import re
import sys

import klayout.db as db

# arguments: the kit's layer technology file, the GDS before the change, the GDS after it, the report
lyt_file, before_file, after_file, report_file = sys.argv[1:5]

# layer names from the kit's layer map
with open(lyt_file) as handle:
    text = handle.read()
names = {}
for map_text in re.findall(r"layer_map\(([^)]*)\)", text):
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", map_text):
        names[(int(layer), int(datatype))] = name

before = db.Layout()
before.read(before_file)
after = db.Layout()
after.read(after_file)
top_before = before.top_cell()
top_after = after.top_cell()
if top_before.name != top_after.name:
    sys.exit(f"compare_gds_layers: top cells {top_before.name} and {top_after.name} differ")


def placements(layout, top):
    """Every instance of the top but the router's vias, with its transformation."""
    found = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA"):
            continue
        found.append((cell.name, str(instance.trans), instance.size()))
    return sorted(found)


rows = []
problems = []
placed_before = placements(before, top_before)
placed_after = placements(after, top_after)
if placed_before != placed_after:
    problems.append("the placed cells differ")

# every layer of the whole layout, flattened, so that a mask's shapes are compared wherever they come from
layers = {}
for layout, side in ((before, 0), (after, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index


changed = []
for key in sorted(layers):
    index_before, index_after = layers[key]
    region_before = db.Region(top_before.begin_shapes_rec(index_before)) if index_before is not None else db.Region()
    region_after = db.Region(top_after.begin_shapes_rec(index_after)) if index_after is not None else db.Region()
    difference = region_before ^ region_after
    area = difference.area() * before.dbu * before.dbu
    name = names.get(key, f"{key[0]}/{key[1]}")
    state = "changed" if not difference.is_empty() else "same"
    if state == "changed":
        changed.append(name)
    rows.append((name, key, region_before.count(), region_after.count(), difference.count(), area, state))

with open(report_file, "w") as handle:
    handle.write(f"# {before_file} against {after_file}, every layer flattened\n")
    handle.write(f"placed cells: {len(placed_before)} and {len(placed_after)}, "
                 f"{'equal' if placed_before == placed_after else 'different'}\n")
    handle.write(f"{'layer':<10} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'xor shapes':>11} "
                 f"{'xor area um2':>13}  state\n")
    for name, key, count_before, count_after, count_xor, area, state in rows:
        handle.write(f"{name:<10} {key[0]:>4}/{key[1]:<2} {count_before:>14} {count_after:>13} {count_xor:>11} "
                     f"{area:>13.4f}  {state}\n")
    handle.write(f"layers changed: {' '.join(changed) if changed else 'none'}\n")
    for problem in problems:
        handle.write(f"error: {problem}\n")

print(f"compare_gds_layers: layers changed: {' '.join(changed) if changed else 'none'}"
      + "".join(f"; error: {problem}" for problem in problems))
if problems:
    sys.exit(1)
