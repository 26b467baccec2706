import argparse
import hashlib
import os
import re
import sys
import time
import traceback

import klayout.db as db

start = time.time()


def log(text):
    print(f"[{time.time() - start:6.1f} s] {text}", file=sys.stderr, flush=True)


# A layout that can't be checked exits with 2, apart from differences (1).
def fail(text):
    print(f"gds_digest: {text}", file=sys.stderr, flush=True)
    print("gds_digest: FAIL, not checked", flush=True)
    sys.exit(2)


def sha(records):
    return hashlib.sha256("\n".join(records).encode()).hexdigest()


def layer_key(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        fail(f"cannot read layer {text!r}, layers are given as number/datatype (10/0)")
    return int(match.group(1)), int(match.group(2))


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# canonical records
def properties_text(layout, prop_id):
    if not prop_id:
        return ""
    pairs = sorted((repr(key), repr(value)) for key, value in layout.properties(prop_id))
    return " props " + " ".join(f"{key}={value}" for key, value in pairs)


def shape_text(layout, shape):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        text = f"box {polygon.bbox()}" if polygon.is_box() else f"polygon {polygon}"
    elif shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_text():
        label = shape.text
        text = (f"text {label.string!r} {label.trans} {label.size} {label.font} "
                f"{label.halign.to_i()} {label.valign.to_i()}")
    else:
        fail(f"cannot read a shape of type {shape.type()} ({shape}) in cell {shape.cell.name}")
    return text + properties_text(layout, shape.prop_id)


def placement_text(layout, instance):
    array = instance.cell_inst
    text = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        text += f" array {array.na} {array.nb} {array.a} {array.b}"
    return text + properties_text(layout, instance.prop_id)


# The router's vias are cells named VIA_*, placed in the top cell, and their
# names carry database addresses. Each placement is hashed into the layers of
# its via by the via's shapes, so that new routing shows as a change of those
# layers and never of a cell or an instance.
def via_layers(layout, keys, cell):
    if cell.child_instances():
        fail(f"via cell {cell.name} holds instances")
    layers = {}
    for index in layout.layer_indexes():
        records = sorted(shape_text(layout, shape) for shape in cell.shapes(index).each())
        if records:
            layers[keys[index]] = sha(records)
    return layers


def cell_records(layout, keys, cell, vias):
    layers = {}
    via_counts = {}
    for index in layout.layer_indexes():
        records = [shape_text(layout, shape) for shape in cell.shapes(index).each()]
        if records:
            layers[keys[index]] = records
    instances = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.cell_index() in vias:
            placement = placement_text(layout, instance)
            for key, digest in vias[child.cell_index()].items():
                layers.setdefault(key, []).append(f"via {digest} {placement}")
                via_counts[key] = via_counts.get(key, 0) + 1
        else:
            instances.append(f"{child.name} {placement_text(layout, instance)}")
    return layers, via_counts, instances


def digest_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    log(f"read {path}: {layout.cells()} cells")
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}

    vias = {cell.cell_index(): via_layers(layout, keys, cell) for cell in layout.each_cell()
            if cell.name.startswith("VIA_") and cell.cell_index() != top.cell_index()}

    lines = [f"top {top_name}", f"dbu {layout.dbu:.6g}"]
    cells = sorted((cell for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and cell.cell_index() not in vias),
                   key=lambda cell: cell.name)
    for cell in cells:
        layers, _, instances = cell_records(layout, keys, cell, vias)
        records = []
        for key in sorted(layers):
            records.append(f"layer {layer_text(key)}")
            records.extend(sorted(layers[key]))
        records.append("instances")
        records.extend(sorted(instances))
        shape_count = sum(len(layer) for layer in layers.values())
        lines.append(f"cell {cell.name} shapes {shape_count} instances {len(instances)} {sha(records)}")
    log(f"{len(cells)} cells below the top and {len(vias)} via cells hashed")

    layers, via_counts, instances = cell_records(layout, keys, top, vias)
    for key in sorted(layers):
        vias_here = via_counts.get(key, 0)
        lines.append(f"layer {layer_text(key)} shapes {len(layers[key]) - vias_here} vias {vias_here} "
                     f"{sha(sorted(layers[key]))}")
    lines.append(f"instances {len(instances)} {sha(sorted(instances))}")
    log(f"{len(layers)} layers and {len(instances)} instances of the top hashed")
    return lines


# digest files
LINE_FORMS = {
    "top": re.compile(r"top (\S+)"),
    "dbu": re.compile(r"dbu (\S+)"),
    "cell": re.compile(r"cell (\S+) shapes (\d+) instances (\d+) ([0-9a-f]{64})"),
    "layer": re.compile(r"layer (\d+/\d+) shapes (\d+) vias (\d+) ([0-9a-f]{64})"),
    "instances": re.compile(r"instances (\d+) ([0-9a-f]{64})"),
}


def parse(lines, source):
    entries = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind = line.split(" ", 1)[0]
        match = LINE_FORMS[kind].fullmatch(line) if kind in LINE_FORMS else None
        if not match:
            fail(f"line {number} of {source} cannot be read: {line!r}")
        if kind == "cell":
            key, value = ("cell", match.group(1)), match.groups()[1:]
        elif kind == "layer":
            key, value = ("layer", match.group(1)), match.groups()[1:]
        else:
            key, value = (kind,), match.groups()
        if key in entries:
            fail(f"line {number} of {source} repeats {' '.join(key)}")
        entries[key] = value
    for kind in ("top", "dbu", "instances"):
        if (kind,) not in entries:
            fail(f"{source} has no {kind} line")
    if not any(key[0] == "layer" for key in entries):
        fail(f"{source} has no layer lines")
    return entries


def read_digest(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return stream.read().splitlines()


def describe(key, value):
    if key[0] == "cell":
        return f"shapes {value[0]} instances {value[1]}"
    if key[0] == "layer":
        return f"shapes {value[0]} vias {value[1]}"
    if key[0] == "instances":
        return f"count {value[0]}"
    return value[0]


def sort_key(key):
    return (key[0], layer_key(key[1])) if key[0] == "layer" else key


def compare(reference, current, allowed):
    differences = []
    allowed_differences = []
    layers_seen = {key[1] for key in set(reference) | set(current) if key[0] == "layer"}
    for layer in sorted(allowed):
        if layer_text(layer) not in layers_seen:
            fail(f"allowed layer {layer_text(layer)} is in neither layout")
    for key in sorted(set(reference) | set(current), key=sort_key):
        before, after = reference.get(key), current.get(key)
        if before == after:
            continue
        name = " ".join(key)
        if before is None:
            text = f"{name}: only in the layout checked ({describe(key, after)})"
        elif after is None:
            text = f"{name}: missing from the layout checked ({describe(key, before)} in the reference)"
        else:
            text = f"{name}: differs ({describe(key, before)} in the reference, {describe(key, after)} here)"
        if key[0] == "layer" and layer_key(key[1]) in allowed:
            allowed_differences.append(text)
        else:
            differences.append(text)
    return differences, allowed_differences


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    write_mode = modes.add_parser("write")
    write_mode.add_argument("--gds", required=True)
    write_mode.add_argument("--top", required=True)
    write_mode.add_argument("--target", required=True, help="make target named on the first line")
    write_mode.add_argument("--out", required=True)
    compare_mode = modes.add_parser("compare")
    source = compare_mode.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--digest")
    compare_mode.add_argument("--top", required=True)
    compare_mode.add_argument("--reference", required=True)
    compare_mode.add_argument("--allow-layers", default="",
                              help="layers that may differ, as number/datatype: '10/0 10/22'")
    compare_mode.add_argument("--save", help="also write the digest of --gds here")
    args = parser.parse_args()

    if args.mode == "write":
        lines = digest_gds(args.gds, args.top)
        parse(lines, args.gds)
        header = f"# generated by checks/gds_digest.py (make {args.target}), GDS dates left out"
        temporary = args.out + ".tmp"
        with open(temporary, "w") as stream:
            stream.write("\n".join([header] + lines) + "\n")
        os.replace(temporary, args.out)
        log(f"wrote {args.out}, {len(lines)} lines")
        return 0

    allowed = {layer_key(text) for text in args.allow_layers.replace(",", " ").split()}
    reference = parse(read_digest(args.reference), args.reference)
    if args.gds:
        lines = digest_gds(args.gds, args.top)
        if args.save:
            os.makedirs(os.path.dirname(os.path.abspath(args.save)), exist_ok=True)
            with open(args.save, "w") as stream:
                stream.write("\n".join([f"# digest of {args.gds}"] + lines) + "\n")
        current = parse(lines, args.gds)
    else:
        current = parse(read_digest(args.digest), args.digest)
    if reference[("top",)] != (args.top,):
        fail(f"{args.reference} is the digest of {reference[('top',)][0]}, not {args.top}")

    differences, allowed_differences = compare(reference, current, allowed)
    for text in allowed_differences:
        print(f"allowed: {text}")
    for text in differences:
        print(f"differs: {text}")
    layer_count = sum(1 for key in current if key[0] == "layer")
    cell_count = sum(1 for key in current if key[0] == "cell")
    summary = (f"{cell_count} cells, {layer_count} layers and the top's instances against {args.reference}: "
               f"{len(differences)} differing, {len(allowed_differences)} differing on allowed layers")
    print(f"gds_digest: {'FAIL' if differences else 'PASS'} {summary}")
    return 1 if differences else 0


try:
    sys.exit(main())
except Exception:
    traceback.print_exc()
    fail("stopped by the error above")
