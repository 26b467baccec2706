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
bondpad_gds = existing([setting("GDS_BONDPAD")])[0]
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


# bond pads, 70 um outside each pad cell's outer edge
# the bond pad is flattened into the top cell, so that the GDS holds no
# instance that the database lacks
bond = db.Layout()
bond.read(bondpad_gds)
bond_top = bond.cell("bondpad_70x70")
bond_index = layout.add_cell("bondpad_70x70")
layout.cell(bond_index).copy_tree(bond_top)
bond_size = round(70.0 / dbu)
bondpads = []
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
        y = box.bottom - bond_size if side == "south" else box.top
    else:
        y = box.center().y - bond_size // 2
        x = box.left - bond_size if side == "west" else box.right
    bondpads.append(db.Box(x, y, x + bond_size, y + bond_size))
for box in bondpads:
    insert_flat(bond_index, db.Trans(db.Vector(box.left, box.bottom)))
layout.delete_cell_rec(bond_index)
log(f"{len(bondpads)} bond pads")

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
# fill stays out of the seal ring's 70 um and off every pad, bond pad and
# SRAM, and front-end fill also off the standard cells, whose wells and
# implants it would break
seal_keepout = round(70.0 / dbu)
fill_area = db.Region(die.enlarged(-seal_keepout, -seal_keepout))
hard = db.Region()
cell_outlines = db.Region()
for inst in top.each_inst():
    cell = inst.cell
    if cell.name.startswith(("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler")) or cell.name.startswith("RM_IHPSG13"):
        hard.insert(inst.bbox())
    elif not cell.name.startswith("VIA_"):
        cell_outlines.insert(inst.bbox())
for box in bondpads:
    hard.insert(box)
hard.merge()
cell_outlines.merge()
fill_area -= hard.sized(round(5.0 / dbu))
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


# layer, fill box (w, h), space between fills, space to other shapes
# metal fill keeps 0.5 um from other metal, just over the kit's 0.42 um, since
# the platform's 1.0 um leaves the routed core too thin
# bars run along each layer's routing direction, which leaves them the most room
metal_fill = [
    (8, 2.0, 5.0, 1.2, 0.5),
    (10, 2.0, 5.0, 1.2, 0.5),
    (30, 5.0, 2.0, 1.2, 0.5),
    (50, 2.0, 5.0, 1.2, 0.5),
    (67, 5.0, 2.0, 1.2, 0.5),
    (126, 10.0, 5.0, 3.0, 4.9),
    (134, 5.0, 10.0, 3.0, 4.9),
]

# activ squares and gatpoly bars in alternate rows, 7 um apart
activ_size, activ_step_x, row_step = 3.4, 5.0, 7.0
poly_w, poly_h, poly_step_x, poly_shift_y = 5.0, 1.4, 5.0 + 3.6, 3.4 + 1.1

fill_layers = {number: layout.layer(number, 22) for number in [1, 5] + [m[0] for m in metal_fill]}
active_keepout = cell_outlines.sized(round(1.5 / dbu))
tile = round(tile_um / dbu)
margin = round(5.0 / dbu)
area_box = fill_area.bbox()
tile_boxes = []
for ty in range(area_box.bottom, area_box.top, tile):
    for tx in range(area_box.left, area_box.right, tile):
        tile_boxes.append(db.Box(tx, ty, min(tx + tile, area_box.right), min(ty + tile, area_box.top)))


def fill_tile(tile_box):
    found = {}
    free = fill_area & db.Region(tile_box)
    if free.is_empty():
        return found
    search = tile_box.enlarged(margin, margin)

    for number, width, height, space, clearance in metal_fill:
        blocked = layer_region(number, search).sized(round(clearance / dbu))
        room = free - blocked
        boxes = grid_boxes(tile_box, width, height, width + space, height + space).inside(room)

        # squares of the least fill area go into the gaps that the bars leave
        # they keep the fill space from the tile's edge too, since the next
        # tile's bars are not seen here
        if number < 126:
            room -= boxes.sized(round(space / dbu))
            room &= db.Region(tile_box.enlarged(-round(space / dbu), -round(space / dbu)))
            boxes += grid_boxes(tile_box, 2.0, 2.0, 2.0 + space, 2.0 + space).inside(room)
        found[number] = boxes

    # activ keeps 1.1 um from poly, contacts and activ, 1.5 um from nwell
    front = free - active_keepout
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
                result.extend((number, b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in boxes.each()))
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
    for number, left, bottom, right, top_edge in result:
        top.shapes(fill_layers[number]).insert(db.Box(left, bottom, right, top_edge))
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
