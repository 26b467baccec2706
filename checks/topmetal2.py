import argparse
import os
import sys
import traceback

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()


def finish(passed, text, lines=()):
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        for line in lines:
            stream.write(line + "\n")
        stream.write(f"CHECK-TOPMETAL2 {'PASS' if passed else 'FAIL'} {text}\n")
    print(f"CHECK-TOPMETAL2 {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    finish(False, f"crashed ({kind.__name__}: {value})")


sys.excepthook = crash

try:
    import klayout.db as db
except ImportError as error:
    finish(False, f"no klayout module ({error})")

if not os.path.isfile(args.gds):
    finish(False, f"missing {args.gds}")

# rule: a line wider than 5 um keeps 5 um to any neighbour along a parallel
# run of more than 50 um
wide_width = 5.0
min_space = 5.0
min_run = 50.0

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    finish(False, f"no cell {args.top} in {args.gds}")
dbu = layout.dbu

# drawn, pin and fill shapes are all metal on the wafer
# the shapes streamed from the DEF carry net properties, and those would keep
# a via's TopMetal2 from merging with the strap below it
metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 134 and info.datatype in (0, 2, 22):
        metal.insert(top.begin_shapes_rec(index))
metal.remove_properties()
metal.merge()
if metal.is_empty():
    finish(False, f"no TopMetal2 in {args.top}")

# parts of lines wider than 5 um, exactly 5 um wide ones drop out
half = round(wide_width / 2 / dbu)
wide = metal.sized(-half).sized(half)
wide_lines = metal.interacting(wide)
wide_edges = wide.edges()


def run_length(first, second):
    if first.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    else:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    return high - low


# facing edges within 50 um over more than 50 um, notches of one polygon
# too, since the mesh and the rings merge into few polygons
# a pair counts where one of its edges lies on a wide part along the run
pairs = metal.space_check(round(min_run / dbu), False, db.Metrics.Projection,
                          None, round(min_run / dbu) + 1, None)
runs = []
for pair in pairs.each():
    first, second = pair.first, pair.second
    run = run_length(first, second)
    on_wide = max((db.Edges([edge]) & wide_edges).length() for edge in (first, second))
    if run * dbu > min_run and on_wide * dbu > min_run:
        runs.append((pair.distance() * dbu, run * dbu, pair.bbox()))
runs.sort(key=lambda item: item[0])
violations = [item for item in runs if item[0] < min_space - 1e-6]

lines = [
    f"gds {args.gds}",
    f"top {args.top}",
    f"TopMetal2 shapes {metal.count()}, lines wider than {wide_width:g} um {wide_lines.count()}",
    f"parallel runs over {min_run:g} um within {min_run:g} um of a wide line {len(runs)}",
    "",
    "space_um run_um x1 y1 x2 y2",
]
for space, run, box in runs[:50] if not violations else violations:
    lines.append(f"{space:.3f} {run:.3f} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                 f"{box.right * dbu:.3f} {box.top * dbu:.3f}")
closest = f"{runs[0][0]:.3f} um" if runs else "none"
text = (f"{len(violations)} runs under {min_space:g} um, {wide_lines.count()} wide lines, "
        f"closest run over {min_run:g} um at {closest}")
finish(not violations, text, lines)
