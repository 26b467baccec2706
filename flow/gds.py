import os
import pickle
import sys
import time

import klayout.db as db
import pya

start = time.time()


def log(text):
    print(f"[{time.time() - start:7.1f} s] {text}", flush=True)


# klayout -r exits with 0 after sys.exit, so a failure leaves the process itself
def fail(text):
    print(f"gds: {text}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def existing(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    return paths


def_file = existing([setting("GDS_DEF")])[0]
out_gds = setting("GDS_OUT")
out_png = setting("GDS_PNG")
platform_dir = setting("PLATFORM_DIR")
lef_files = existing([os.path.abspath(p) for p in setting("LEF_FILES").split()])
cell_gds = existing([os.path.abspath(p) for p in setting("GDS_FILES").split()])
tile_um = float(os.environ.get("GDS_TILE", "200"))

# stream the routed def
tech = db.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu
log(f"read {def_file}: top {top.name}, die {top.dbbox()}")

# swap the abstracts for the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
    log(f"merged {path}")

used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
if empty:
    fail(f"no layout for {', '.join(empty)}")
extra_tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in extra_tops:
    layout.cell(name).prune_cell()
log(f"{len(used)} masters, {sum(1 for _ in top.each_inst())} instances, {len(extra_tops)} unused library cells dropped")

with open(def_file) as stream:
    for line in stream:
        if line.startswith("DIEAREA"):
            corners = [int(v) for v in line.replace("(", " ").replace(")", " ").split()[1:5]]
            break
    else:
        fail("no DIEAREA in the DEF")
scale = 1.0 / (1000 * dbu)
die = db.Box(*[round(v * scale) for v in corners])
die_w = die.width() * dbu
die_h = die.height() * dbu


def insert_flat(cell_index, trans):
    instance = top.insert(db.CellInstArray(cell_index, trans))
    instance.flatten()


# bond pads, outside each pad cell's outer edge
# The bond pad is drawn in the top cell, so that the GDS holds no instance
# that the database lacks. It stands off the pad cell by an exit of TopMetal2
# at least 7 um long (rule Pad.fR), so that no shorter metal of the pad cell
# leaves its edge, and the lower metals of its stack touch nothing.
bond_size = round(70.0 / dbu)
bond_exit = round(7.5 / dbu)
topmetal2 = layout.layer(134, 0)
bondpads = []
exits = []
for inst in top.each_inst():
    master = inst.cell.name
    if not master.startswith("sg13g2_IOPad"):
        continue
    box = inst.bbox()
    gaps = {"south": box.bottom - die.bottom, "north": die.top - box.top,
            "west": box.left - die.left, "east": die.right - box.right}
    side = min(gaps, key=gaps.get)
    if side in ("south", "north"):
        x = box.center().x - bond_size // 2
        y = box.bottom - bond_exit - bond_size if side == "south" else box.top + bond_exit
        exit_box = db.Box(x, y + bond_size, x + bond_size, box.bottom) if side == "south" else \
            db.Box(x, box.top, x + bond_size, y)
    else:
        y = box.center().y - bond_size // 2
        x = box.left - bond_exit - bond_size if side == "west" else box.right + bond_exit
        exit_box = db.Box(x + bond_size, y, box.left, y + bond_size) if side == "west" else \
            db.Box(box.right, y, x, y + bond_size)
    bondpads.append(db.Box(x, y, x + bond_size, y + bond_size))
    exits.append(exit_box)

# plates from Metal2 to TopMetal2 under the whole pad, and dfpad
# The plates below TopMetal2 stay, because they hold Metal2 above its
# minimum global density. Every cut of the stack stands in one ring outside
# the passivation opening, since cuts under the opening can crack in bonding
# (rule Pad.kR for TopVia2).
plate_layers = [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (41, 0)]
opening_inset = round(3.0 / dbu)
ring_inset = round(1.95 / dbu)
ring_steps = 33
cut_sizes = {(29, 0): 0.19, (49, 0): 0.19, (66, 0): 0.19, (125, 0): 0.42, (133, 0): 0.9}

grid = round(0.005 / dbu)
ring_span = bond_size - 2 * ring_inset
along = [ring_inset + round(ring_span * step / ring_steps / grid) * grid for step in range(ring_steps + 1)]
far = bond_size - ring_inset
ring_centres = sorted({(a, ring_inset) for a in along} | {(a, far) for a in along}
                      | {(ring_inset, a) for a in along} | {(far, a) for a in along})

bond_index = layout.add_cell("bond_pad")
bond_cell = layout.cell(bond_index)
for number, datatype in plate_layers:
    bond_cell.shapes(layout.layer(number, datatype)).insert(db.Box(0, 0, bond_size, bond_size))
bond_cell.shapes(layout.layer(9, 0)).insert(
    db.Box(opening_inset, opening_inset, bond_size - opening_inset, bond_size - opening_inset))
for (number, datatype), size in cut_sizes.items():
    half = round(size / 2 / dbu)
    shapes = bond_cell.shapes(layout.layer(number, datatype))
    for x, y in ring_centres:
        shapes.insert(db.Box(x - half, y - half, x + half, y + half))

for box in bondpads:
    insert_flat(bond_index, db.Trans(db.Vector(box.left, box.bottom)))
for box in exits:
    top.shapes(topmetal2).insert(box)
layout.delete_cell(bond_index)
log(f"{len(bondpads)} bond pads, each {bond_exit * dbu:g} um off its pad cell, "
    f"opening {(bond_size - 2 * opening_inset) * dbu:g} um, {len(ring_centres)} cuts a via layer")

# seal ring at the die's edge
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the SG13_dev cell library is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(defaults["edgeBox"].default.rstrip("u"))
seal_index = layout.add_pcell_variant(library, declaration.id(),
                                      {"w": f"{die_w - 2 * edge_box:.3f}u", "l": f"{die_h - 2 * edge_box:.3f}u"})
seal_index = layout.convert_cell_to_static(seal_index)
seal_box = layout.cell(seal_index).bbox()
insert_flat(seal_index, db.Trans(db.Vector(die.left - seal_box.left, die.bottom - seal_box.bottom)))
layout.delete_cell_rec(seal_index)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
log(f"seal ring {die_w:.1f} x {die_h:.1f} um")

# fill
# fill stays out of the seal ring's 70 um and off every pad and bond pad, and
# front-end fill also off the standard cells, whose wells and implants it
# would break
# the srams use metal up to Metal4, so fill from Metal5 up runs over them
seal_keepout = round(70.0 / dbu)
inner_area = db.Region(die.enlarged(-seal_keepout, -seal_keepout))
pads = db.Region()
srams = db.Region()
cell_outlines = db.Region()
for inst in top.each_inst():
    cell = inst.cell
    if cell.name.startswith(("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(inst.bbox())
    elif cell.name.startswith("RM_IHPSG13"):
        srams.insert(inst.bbox())
    elif not cell.name.startswith("VIA_"):
        cell_outlines.insert(inst.bbox())
for box in bondpads + exits:
    pads.insert(box)
pads.merge()
srams.merge()
cell_outlines.merge()
upper_area = inner_area - pads.sized(round(5.0 / dbu))
fill_area = upper_area - srams.sized(round(1.0 / dbu))
front_area = upper_area - srams.sized(round(5.0 / dbu)) - cell_outlines.sized(round(1.5 / dbu))
log("fill area set")


def layer_region(number, box):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != 22:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def grid_boxes(tile, width, height, step_x, step_y, shift_x=0, shift_y=0):
    boxes = db.Region()
    w, h = round(width / dbu), round(height / dbu)
    sx, sy = round(step_x / dbu), round(step_y / dbu)
    x0 = (tile.left // sx) * sx + round(shift_x / dbu)
    y0 = (tile.bottom // sy) * sy + round(shift_y / dbu)
    y = y0
    while y < tile.top:
        x = x0
        while x < tile.right:
            boxes.insert(db.Box(x, y, x + w, y + h))
            x += sx
        y += sy
    return boxes


# layer, bar (w, h), space between bars, space to other shapes
# bars run along each layer's routing direction and hold open areas near
# half density, and the room that they leave between wires is then cut into
# pieces of 1 to 4.55 um
metal_fill = [
    (8, 2.0, 5.0, 1.2, 0.45),
    (10, 2.0, 5.0, 1.2, 0.45),
    (30, 5.0, 2.0, 1.2, 0.45),
    (50, 2.0, 5.0, 1.2, 0.45),
    (67, 5.0, 2.0, 1.2, 0.45),
    (126, 10.0, 5.0, 3.0, 4.9),
    (134, 5.0, 10.0, 3.0, 4.9),
]

# pieces sit in cells of 4.55 um on a 5 um pitch, so that none passes the
# kit's maximum fill width of 5 um, and each is at least 1 um wide and 0.45 um
# from the next (the kit's extra rules ask for 1 um and 0.42 um)
piece_step, piece_gap, piece_width = 5.0, 0.45, 1.0

# activ squares and gatpoly bars in alternate rows, 7 um apart
# gatpoly bars stand 1.2 um apart, closer than the kit's filler script puts
# them, since global GatPoly otherwise ends just 0.06 points over its minimum
activ_size, activ_step_x, row_step = 3.4, 5.0, 7.0
poly_w, poly_h, poly_step_x, poly_shift_y = 5.0, 1.4, 5.0 + 1.2, 3.4 + 1.1

fill_layers = {number: layout.layer(number, 22) for number in [1, 5] + [m[0] for m in metal_fill]}
tile = round(tile_um / dbu)
margin = round(5.0 / dbu)
area_box = upper_area.bbox()
tile_boxes = []
for ty in range(area_box.bottom, area_box.top, tile):
    for tx in range(area_box.left, area_box.right, tile):
        tile_boxes.append(db.Box(tx, ty, min(tx + tile, area_box.right), min(ty + tile, area_box.top)))


def fill_tile(tile_box):
    found = {}
    free = fill_area & db.Region(tile_box)
    free_upper = upper_area & db.Region(tile_box)
    if free_upper.is_empty():
        return found
    search = tile_box.enlarged(margin, margin)

    for number, width, height, space, clearance in metal_fill:
        blocked = layer_region(number, search).sized(round(clearance / dbu))
        room = (free_upper if number >= 67 else free) - blocked
        boxes = grid_boxes(tile_box, width, height, width + space, height + space).inside(room)

        # pieces keep the gap from the tile's edge too, since the next
        # tile's bars are not seen here
        if number < 126:
            gap = round(piece_gap / dbu)
            room -= boxes.sized(gap)
            room &= db.Region(tile_box.enlarged(-gap, -gap))
            cells = grid_boxes(tile_box, piece_step - piece_gap, piece_step - piece_gap, piece_step, piece_step)
            half = round(piece_width / 2 / dbu)
            pieces = (room & cells).sized(-half).sized(half)

            # the opening leaves some diagonal necks and notches, and the
            # pieces that hold one are dropped
            flaws = pieces.width_check(2 * half).polygons(1) + pieces.space_check(round(0.42 / dbu)).polygons(1)
            boxes += pieces.not_interacting(flaws)
        found[number] = boxes

    # activ keeps 1.1 um from poly, contacts and activ, 1.5 um from nwell
    front = front_area & db.Region(tile_box)
    for number, clearance in ((1, 1.1), (5, 1.1), (6, 1.1), (31, 1.5)):
        front -= layer_region(number, search).sized(round(clearance / dbu))
    found[1] = grid_boxes(tile_box, activ_size, activ_size, activ_step_x, row_step).inside(front)
    found[5] = grid_boxes(tile_box, poly_w, poly_h, poly_step_x, row_step, 0, poly_shift_y).inside(front)
    return found


# tiles run in forked workers that only read the layout and send their
# boxes back through a pipe, and the parent alone inserts the fill
workers = int(os.environ.get("GDS_THREADS", "4"))
pipes = []
for worker in range(workers):
    read_end, write_end = os.pipe()
    pid = os.fork()
    if pid == 0:
        os.close(read_end)
        result = []
        for tile_box in tile_boxes[worker::workers]:
            for number, boxes in fill_tile(tile_box).items():
                result.extend((number, str(polygon)) for polygon in boxes.each())
        with os.fdopen(write_end, "wb") as stream:
            pickle.dump(result, stream, protocol=pickle.HIGHEST_PROTOCOL)
        os._exit(0)
    os.close(write_end)
    pipes.append((pid, read_end))

counts = {number: 0 for number in fill_layers}
for pid, read_end in pipes:
    with os.fdopen(read_end, "rb") as stream:
        result = pickle.load(stream)
    _, status = os.waitpid(pid, 0)
    if status != 0:
        fail(f"fill worker {pid} failed")
    for number, text in result:
        top.shapes(fill_layers[number]).insert(db.Polygon.from_s(text))
        counts[number] += 1
log(f"fill in {len(tile_boxes)} tiles of {tile_um:g} um on {workers} workers: "
    + ", ".join(f"{n}/22 {c}" for n, c in counts.items()))

os.makedirs(os.path.dirname(out_gds) or ".", exist_ok=True)
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_gds, save)
log(f"wrote {out_gds} ({os.path.getsize(out_gds) / 1e6:.1f} MB)")

# picture
view = pya.LayoutView()
view.load_layout(out_gds)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 1200, 1200)
log(f"wrote {out_png}")
