import argparse
import collections
import os
import sys
import time

import klayout.db as db

start = time.time()


def log(text):
    print(f"[{time.time() - start:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"gds_xor: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def layer_key(text):
    number, datatype = text.split("/")
    return int(number), int(datatype)


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow", required=True, help="layers that may differ, as 29/0,133/0")
parser.add_argument("--boxes", required=True, help="layer of the boxes that must hold every difference")
parser.add_argument("--box-count", type=int, required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

allowed = {layer_key(text) for text in args.allow.split(",")}
box_layer = layer_key(args.boxes)

layouts = {}
for name, path in (("before", args.before), ("after", args.after)):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(args.top):
        fail(f"{path} has no cell {args.top}")
    layouts[name] = layout
    log(f"read {path}: {layout.cells()} cells, dbu {layout.dbu}")
before, after = layouts["before"], layouts["after"]
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} and {after.dbu}")


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


layers_before = layer_map(before)
layers_after = layer_map(after)
all_layers = sorted(set(layers_before) | set(layers_after))


def region(layout, layers, cell, key):
    if key not in layers:
        return db.Region()
    return db.Region(cell.shapes(layers[key]))


def texts(layout, layers, cell, key):
    if key not in layers:
        return []
    return sorted(str(shape.text) for shape in cell.shapes(layers[key]).each(db.Shapes.STexts))


def instances(layout, cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        found[(layout.cell(inst.cell_index).name, str(array.trans), array.na, array.nb,
               str(array.a), str(array.b))] += 1
    return found


problems = []

# every cell but the top must be the same
names_before = {cell.name for cell in before.each_cell()}
names_after = {cell.name for cell in after.each_cell()}
for name in sorted(names_before ^ names_after):
    problems.append(f"cell {name} is only in the {'before' if name in names_before else 'after'} layout")
checked = 0
for name in sorted(names_before & names_after):
    if name == args.top:
        continue
    cell_before, cell_after = before.cell(name), after.cell(name)
    if instances(before, cell_before) != instances(after, cell_after):
        problems.append(f"cell {name}: instances differ")
    for key in all_layers:
        if not (region(before, layers_before, cell_before, key)
                ^ region(after, layers_after, cell_after, key)).is_empty():
            problems.append(f"cell {name}: layer {key[0]}/{key[1]} differs")
        if texts(before, layers_before, cell_before, key) != texts(after, layers_after, cell_after, key):
            problems.append(f"cell {name}: texts on {key[0]}/{key[1]} differ")
    checked += 1
log(f"{checked} cells below the top compared")

# instances of the top
top_before, top_after = before.cell(args.top), after.cell(args.top)
inst_before, inst_after = instances(before, top_before), instances(after, top_after)
only_before = sum((inst_before - inst_after).values())
only_after = sum((inst_after - inst_before).values())
if only_before or only_after:
    problems.append(f"top instances differ: {only_before} only before, {only_after} only after")
log(f"{sum(inst_before.values())} top instances compared")

# the boxes that may hold differences
boxes = region(before, layers_before, top_before, box_layer).merged()
if boxes.count() != args.box_count:
    problems.append(f"{boxes.count()} boxes on {args.boxes} in the before layout, not {args.box_count}")

# shapes of the top, layer by layer
rows = []
for key in all_layers:
    shapes_before = region(before, layers_before, top_before, key)
    shapes_after = region(after, layers_after, top_after, key)
    difference = (shapes_before ^ shapes_after).merged()
    outside = difference - boxes
    status = "same"
    if not difference.is_empty():
        status = "differs inside the boxes"
        if key not in allowed:
            status = "differs on a layer not allowed"
            problems.append(f"layer {key[0]}/{key[1]} differs but is not allowed to")
        if not outside.is_empty():
            status = "differs outside the boxes"
            problems.append(f"layer {key[0]}/{key[1]}: {outside.count()} differences outside the boxes, "
                            f"first at {outside.bbox().center().to_dtype(before.dbu)} um")
    if texts(before, layers_before, top_before, key) != texts(after, layers_after, top_after, key):
        status += ", texts differ"
        problems.append(f"layer {key[0]}/{key[1]}: texts of the top differ")
    area = difference.area() * before.dbu ** 2
    rows.append(f"{key[0]:>4}/{key[1]:<3} {shapes_before.count():>9} {shapes_after.count():>9} "
                f"{difference.count():>7} {area:>12.2f}  {status}")
log(f"{len(all_layers)} layers of the top compared")

lines = [f"before  {args.before}", f"after   {args.after}",
         f"boxes   {boxes.count()} on {args.boxes}, allowed layers {args.allow}", "",
         "layer    before     after  xor   xor um2  result"] + rows + [""]
lines += [f"problem: {text}" for text in problems]
lines.append("gds_xor: FAIL" if problems else "gds_xor: PASS")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
