"""Layer-by-layer XOR of two GDS files: which masks a metal change costs."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            words = name.split()
            label = " ".join(words[3:]) if len(words) > 3 and words[1] == "/" else name
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path}: {len(tops)} top cells")
    return layout, tops[0]


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--change", required=True)
parser.add_argument("--layers", required=True, help="layer properties file (.lyp) for the names")
parser.add_argument("--allowed", required=True, help="comma-separated layer names that may differ, as M2 or V1")
parser.add_argument("--report", required=True)
parser.add_argument("--shapes", help="write the XOR's polygons as boxes in nm, for the layout picture")
args = parser.parse_args()

names = layer_names(args.layers)
if not names:
    sys.exit(f"FAIL no layer names in {args.layers}")
allowed = {name.strip() for name in args.allowed.split(",") if name.strip()}

base, base_top = read(args.base)
change, change_top = read(args.change)
if base.dbu != change.dbu:
    sys.exit(f"FAIL database units differ: {base.dbu} and {change.dbu}")

# Instances that both files place alike hold the same shapes, so only the
# top cell's own shapes and the instances found in one file alone are flattened.
def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans))
        found.setdefault(key, []).append(instance)
    return found


base_placements = placements(base, base_top)
change_placements = placements(change, change_top)
only = []
for layout, mine, theirs in ((base, base_placements, change_placements), (change, change_placements, base_placements)):
    extra = []
    for key, instances in mine.items():
        surplus = len(instances) - len(theirs.get(key, []))
        extra += instances[:max(surplus, 0)]
    only.append(extra)

keys = {}
for layout in (base, change):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = True


def region(layout, top, extra, key):
    index = layout.find_layer(key[0], key[1])
    shapes = db.Region()
    if index is None:
        return shapes
    shapes.insert(top.shapes(index))
    for instance in extra:
        iterator = db.RecursiveShapeIterator(layout, layout.cell(instance.cell_index), index)
        for item in iterator.each():
            shapes.insert(item.shape().polygon.transformed(instance.cplx_trans * item.trans()))
    return shapes


rows = []
failed = []
boxes = []
for key in sorted(keys):
    regions = [region(base, base_top, only[0], key), region(change, change_top, only[1], key)]
    difference = regions[0] ^ regions[1]
    area = difference.area() * base.dbu * base.dbu
    count = difference.count()
    name = names.get(key) or f"{key[0]}/{key[1]}"
    mask = name.split()[0]
    rows.append((key, name, regions[0].count(), regions[1].count(), count, area))
    if count and mask not in allowed:
        failed.append(name)
    for polygon in difference.each():
        box = polygon.bbox()
        scale = base.dbu * 1000
        boxes.append((mask, round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale)))

with open(args.report, "w") as report:
    report.write(f"# {args.base} against {args.change}, XOR by layer (flow/gds_xor.py)\n")
    report.write(f"instances in one file only: {len(only[0])} in the base, {len(only[1])} in the change\n")
    report.write("shapes compared: the top cell's own and those of the instances above; instances placed alike hold equal shapes\n")
    report.write("layer      name                    base shapes  change shapes  XOR polygons  XOR area um2\n")
    for key, name, base_count, change_count, count, area in rows:
        report.write(f"{key[0]:>3}/{key[1]:<6} {name:<23} {base_count:>11} {change_count:>14} {count:>13} {area:>13.4f}\n")
    differing = sorted({name for _, name, _, _, count, _ in rows if count})
    report.write(f"layers that differ: {', '.join(differing) if differing else 'none'}\n")

if args.shapes:
    with open(args.shapes, "w") as file:
        for mask, *box in boxes:
            file.write(f"wire {box[0]} {box[1]} {box[2]} {box[3]} {mask}\n")

print(open(args.report).read(), end="")
if failed:
    sys.exit(f"FAIL layers outside {sorted(allowed)} differ: {', '.join(failed)}")
if not any(count for _, _, _, _, count, _ in rows):
    sys.exit("FAIL no layer differs: the two files hold the same masks")
print("PASS every layer that differs is allowed")
