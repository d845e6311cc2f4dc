#!/usr/bin/env python3
"""GDS layers that differ between two layouts of one block, the masks that a revision needs anew."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

before = db.Layout()
before.read(args.before)
after = db.Layout()
after.read(args.after)

# shape counts that differ, by layer
changed = {}
current = {"layer": None}
diff = db.LayoutDiff()


def begin_layer(layer, index_a, index_b):
    current["layer"] = f"{layer.layer}/{layer.datatype}"


def count(*_):
    changed[current["layer"]] = changed.get(current["layer"], 0) + 1


def cell_only(cell):
    changed["(cells)"] = changed.get("(cells)", 0) + 1


# A via is placed as an instance of a via cell, so an instance that only one side has counts on
# the layers that its cell draws. A standard cell or macro instance counts as a base change.
def instance_only(layout, instance):
    cell = layout.cell(instance.cell_index)
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layer = f"{info.layer}/{info.datatype}"
            changed[layer] = changed.get(layer, 0) + 1
    if not cell.name.upper().startswith("VIA"):
        changed["(instances)"] = changed.get("(instances)", 0) + 1


diff.on_begin_layer = begin_layer
for event in ("on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
              "on_path_in_a_only", "on_path_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only",
              "on_text_in_a_only", "on_text_in_b_only"):
    setattr(diff, event, count)
diff.on_cell_in_a_only = cell_only
diff.on_cell_in_b_only = cell_only
diff.on_instance_in_a_only = lambda instance, *_: instance_only(before, instance)
diff.on_instance_in_b_only = lambda instance, *_: instance_only(after, instance)

diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

# sky130 layer names, for the report
names = {"67/20": "li1", "67/44": "mcon", "68/20": "met1", "68/44": "via", "69/20": "met2", "69/44": "via2",
         "70/20": "met3", "70/44": "via3", "71/20": "met4", "71/44": "via4", "72/20": "met5",
         "67/16": "li1 pin", "68/16": "met1 pin", "69/16": "met2 pin", "70/16": "met3 pin", "71/16": "met4 pin",
         "72/16": "met5 pin", "67/5": "li1 label", "68/5": "met1 label", "69/5": "met2 label", "70/5": "met3 label",
         "71/5": "met4 label", "72/5": "met5 label", "235/4": "prBoundary"}

lines = [f"layers of {args.after} that differ from {args.before}", ""]
for layer in sorted(changed, key=lambda key: [int(part) if part.isdigit() else 0 for part in key.split("/")]):
    lines.append(f"{layer:12s} {names.get(layer, ''):12s} {changed[layer]} shapes")

# Base layers are those below li1 (diffusion, wells, implants, poly, contacts), and the cells and
# their instances, which hold them. A metal-only revision changes none of them.
base = [layer for layer in changed if not layer[0].isdigit() or int(layer.split("/")[0]) < 67]
lines.append("")
if base:
    lines.append(f"mask-list: FAIL, base layers or cells changed: {' '.join(base)}")
else:
    lines.append(f"mask-list: PASS, {len(changed)} layers changed, none of them a base layer")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if base else 0)
