"""Layers whose shapes differ between two GDS files of the block.

Cells and macros are compared as placed instances, and the router's wires and
vias layer by layer. A change to an instance of a library cell or macro, or a
shape on a layer that a metal-only change must keep, fails.
"""

import argparse
import collections
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("before", help="GDS of the start")
parser.add_argument("after", help="GDS of the change")
parser.add_argument("--allowed", nargs="+", default=[], metavar="LAYER/DATATYPE",
                    help="layers that may change, such as 8/0 for Metal1")
args = parser.parse_args()


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    instances = collections.Counter()
    vias = collections.Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        key = (cell.name, str(instance.trans))
        # the router's vias are small cells that hold only via and metal shapes
        if cell.name.upper().startswith(("VIA", "TOPVIA")):
            vias[key] += 1
        else:
            instances[key] += 1
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            shapes[(info.layer, info.datatype)][str(shape)] += 1
    via_layers = {}
    for (name, _), _ in vias.items():
        cell = layout.cell(name)
        via_layers[name] = sorted((layout.get_info(i).layer, layout.get_info(i).datatype)
                                  for i in layout.layer_indexes() if not cell.shapes(i).is_empty())
    return instances, vias, shapes, via_layers


before = read(args.before)
after = read(args.after)
failures = 0

moved = (before[0] - after[0]) + (after[0] - before[0])
print(f"cells and macros: {sum(before[0].values())} before, {sum(after[0].values())} after, "
      f"{sum(moved.values())} placements differ")
if moved:
    failures += 1
    for (name, trans), count in list(moved.items())[:5]:
        print(f"  {name} at {trans}")

changes = collections.defaultdict(lambda: [0, 0])
for layer in set(before[2]) | set(after[2]):
    removed = before[2][layer] - after[2][layer]
    added = after[2][layer] - before[2][layer]
    changes[layer][0] += sum(removed.values())
    changes[layer][1] += sum(added.values())
via_layers = {**before[3], **after[3]}
removed_vias = before[1] - after[1]
added_vias = after[1] - before[1]
for (name, _), count in removed_vias.items():
    for layer in via_layers[name]:
        changes[layer][0] += count
for (name, _), count in added_vias.items():
    for layer in via_layers[name]:
        changes[layer][1] += count

allowed = {tuple(int(part) for part in item.split("/")) for item in args.allowed}
for layer in sorted(changes):
    removed, added = changes[layer]
    if removed == 0 and added == 0:
        continue
    verdict = "changed" if layer in allowed else "CHANGED, NOT ALLOWED"
    if layer not in allowed:
        failures += 1
    print(f"layer {layer[0]}/{layer[1]}: {removed} shapes or vias removed, {added} added, {verdict}")
unchanged = sorted(layer for layer in set(before[2]) | set(after[2]) if changes[layer] == [0, 0])
print("unchanged layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unchanged))
print(("FAIL" if failures else "PASS") + f" gds-layers: {args.before} against {args.after}")
sys.exit(1 if failures else 0)
