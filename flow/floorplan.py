#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

UTILIZATION = 0.52
TREE_AND_REPAIR = 0.15
# The outline was fixed at RTL freeze: a core of 66 x 30.24 um a side in a
# 2,783 um die. A netlist that no longer fits it near 52% stops the flow.
CORE_SIDE = 66 * 30.24
UTILIZATION_TOLERANCE = 0.015
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
GRID = 0.005
# sites and rows meet every 30.24 um (63 sites, 8 rows)
SITE_AND_ROW = 30.24

# The ungated registers that belong to no port (timer ticks, counter pulses,
# resets and the MBIST start) are held in the spine's east opening beside
# the root gates, so that the ungated branch of the clock tree stays short.
# The region keeps the west part of the opening for the spare groups, which
# the legalizer moves out of any region.
ROOT_CLUSTER_DEPTH = 100.0

# keep-outs around the macros
HALO_PIN = 25.0
HALO_SIDE = 10.0

# core ring, pad channel, pads, bond pads and seal ring
RING_OFFSET = 4.0
RING_WIDTH = 10.0
RING_SPACING = 5.0
PAD_CHANNEL = 25.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
PAD_GAP = 5.0
BOND_PAD = 70.0
SEAL_RING = 70.0
PADS_PER_SIDE = 21

# transmit launch clusters in the openings beside their pads
CLUSTER_DEPTH = 30.0

# bands from north to south: (direction, bank, master pattern, orientation)
NORTH_ROW = [("rx", "pm0", "RM_IHPSG13_1P_512x64_*", "R0"), ("rx", "pm1", "RM_IHPSG13_1P_512x64_*", "R0")]
SPINE_UPPER = [("rx", "lut", "RM_IHPSG13_1P_512x32_*", "MX"), ("rx", "ctx", "RM_IHPSG13_1P_512x64_*", "MX"),
               ("rx", "fifo", "RM_IHPSG13_2P_256x16_*", "MX")]
SPINE_LOWER = [("tx", "fifo", "RM_IHPSG13_2P_256x16_*", "R0"), ("tx", "ctx", "RM_IHPSG13_1P_512x64_*", "R0"),
               ("tx", "lut", "RM_IHPSG13_1P_512x32_*", "R0")]
SOUTH_ROW = [("tx", "pm1", "RM_IHPSG13_1P_512x64_*", "MX"), ("tx", "pm0", "RM_IHPSG13_1P_512x64_*", "MX")]

SUPPLY_PADS = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
               "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}


def snap(value, step, up=False, down=False):
    count = value / step
    if up:
        count = math.ceil(count - 1e-9)
    elif down:
        count = math.floor(count + 1e-9)
    else:
        count = round(count)
    return round(count * step, 6)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def read_instances(path):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    text = open(path).read()
    for master, _name in pattern.findall(text):
        if master in skip:
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def scan_twin(master):
    match = re.match(r"sg13g2_dfrbp(q?)_(\d)$", master)
    return "sg13g2_sdfrbp%s_%s" % match.groups() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = read_instances(args.netlist)
    unknown = sorted(m for m in counts if m not in sizes)
    if unknown:
        sys.exit("floorplan: no LEF for %s" % ", ".join(unknown))

    # areas from the netlist
    cell_area = 0.0
    macro_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if classes[master] == "BLOCK":
            macro_area += count * width * height
        elif classes[master] == "CORE":
            cell_area += count * width * height
            twin = scan_twin(master)
            if twin:
                flops += count
                scan_area += count * (sizes[twin][0] - width) * height
    placed_area = cell_area + scan_area
    final_area = placed_area * (1.0 + TREE_AND_REPAIR)

    # square core of the fixed outline, held to the planned utilization
    core_side = CORE_SIDE
    utilization = (final_area + macro_area) / core_side ** 2
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit("floorplan: planned utilization %.1f%% is more than %.1f%% from %.0f%% in the fixed core"
                 % (utilization * 100, UTILIZATION_TOLERANCE * 100, UTILIZATION * 100))

    ring_outer = RING_OFFSET + 2 * RING_WIDTH + RING_SPACING
    io_offset = BOND_PAD + SEAL_RING
    # the core's corner on both the site and the row grid, the die on whole microns for the pad sites
    margin = snap(ring_outer + PAD_CHANNEL + PAD_DEPTH + io_offset, SITE_AND_ROW, up=True)
    die_side = snap(core_side + 2 * margin, 1.0, up=True)
    row_length = die_side - 2 * (io_offset + PAD_DEPTH)
    if row_length < PADS_PER_SIDE * (PAD_WIDTH + PAD_GAP):
        sys.exit("floorplan: pad ring of %.1f um per side is too short" % row_length)

    # macro bands, pin edges toward the logic
    core_lx = margin
    core_ly = margin
    core_ux = margin + core_side
    core_uy = margin + core_side
    macro_height = {}
    macro_width = {}
    for band in (NORTH_ROW, SPINE_UPPER, SPINE_LOWER, SOUTH_ROW):
        for direction, bank, pattern, _orient in band:
            master = [m for m in counts if re.fullmatch(pattern.replace("*", ".*"), m)]
            if len(master) != 1:
                sys.exit("floorplan: no single master for %s.%s" % (direction, bank))
            macro_width[(direction, bank)], macro_height[(direction, bank)] = sizes[master[0]]

    placements = []

    def place_row(band, x, y_of):
        for direction, bank, pattern, orient in band:
            width = macro_width[(direction, bank)]
            x_site = core_lx + snap(x - core_lx, SITE_WIDTH, up=True)
            placements.append((direction, bank, pattern, x_site, snap(y_of(direction, bank), GRID), orient))
            x += snap(width + HALO_SIDE, SITE_WIDTH, up=True)

    def row_width(band):
        widths = [macro_width[(d, b)] for d, b, _p, _o in band]
        return sum(snap(w + HALO_SIDE, SITE_WIDTH, up=True) for w in widths[:-1]) + widths[-1]

    north_top = core_uy
    place_row(NORTH_ROW, core_lx, lambda d, b: north_top - macro_height[(d, b)])
    south_x = core_ux - row_width(SOUTH_ROW)
    south_x = core_lx + snap(south_x - core_lx, SITE_WIDTH, down=True)
    place_row(SOUTH_ROW, south_x, lambda d, b: core_ly)

    # spine backs meet on the core's centre line, HALO_SIDE apart
    spine_height = max(macro_height[(d, b)] for d, b, _p, _o in SPINE_UPPER)
    rows = round(core_side / ROW_HEIGHT)
    centre = core_ly + (rows // 2) * ROW_HEIGHT
    upper_back = core_ly + snap(centre + HALO_SIDE / 2 - core_ly, ROW_HEIGHT)
    lower_back = upper_back - HALO_SIDE
    spine_x = core_lx + (core_side - row_width(SPINE_UPPER)) / 2
    place_row(SPINE_UPPER, spine_x, lambda d, b: upper_back)
    place_row(SPINE_LOWER, spine_x, lambda d, b: lower_back - macro_height[(d, b)])

    north_height = max(macro_height[(d, b)] for d, b, _p, _o in NORTH_ROW)
    south_height = max(macro_height[(d, b)] for d, b, _p, _o in SOUTH_ROW)
    receive_band = (north_top - north_height - HALO_PIN) - (upper_back + spine_height + HALO_PIN)
    transmit_band = (lower_back - spine_height - HALO_PIN) - (core_ly + south_height + HALO_PIN)
    north_opening = core_ux - (core_lx + row_width(NORTH_ROW)) - HALO_SIDE
    south_opening = south_x - core_lx - HALO_SIDE
    spine_opening = spine_x - core_lx - HALO_SIDE

    # pads in abutting groups, the spare length split between the gap rows
    # Each side of the pad list runs west to east on the north and south, and
    # south to north on the east and west.
    sides = {"north": [], "east": [], "south": [], "west": []}
    with open(args.pads) as handle:
        for row in csv.DictReader(handle):
            sides[row["side"]].append(row["pad"])
    rows_tcl = {"north": "IO_NORTH", "east": "IO_EAST", "south": "IO_SOUTH", "west": "IO_WEST"}
    row_start = io_offset + PAD_DEPTH
    pad_plan = []
    pad_centres = {}
    for side, entries in sides.items():
        pads = [p for p in entries if p != "gap"]
        if len(pads) != PADS_PER_SIDE:
            sys.exit("floorplan: %s side has %d pads" % (side, len(pads)))
        gaps = entries.count("gap")
        spare = row_length - len(pads) * (PAD_WIDTH + PAD_GAP) - PAD_GAP
        gap = snap(spare / gaps, 1.0, down=True) if gaps else 0.0
        if gaps == 0 and spare > PAD_GAP:
            sys.exit("floorplan: %s side needs a gap row" % side)
        position = row_start + PAD_GAP
        for entry in entries:
            if entry == "gap":
                position += gap
                continue
            kind = "supply" if entry in SUPPLY_PADS else "signal"
            pad_plan.append((rows_tcl[side], snap(position, 1.0), kind, entry))
            pad_centres[entry] = position + PAD_WIDTH / 2
            position += PAD_WIDTH + PAD_GAP

    # root cluster in the spine's east opening, between the two macro rows
    root_cluster = (core_ux - ROOT_CLUSTER_DEPTH, lower_back - spine_height,
                    core_ux, upper_back + spine_height)

    # The west opening is kept free of cells for the wires between the bands:
    # the frx staging registers had spread into it and the global route
    # overflowed there.
    west_opening = (core_lx, lower_back - spine_height, spine_x - HALO_SIDE, upper_back + spine_height)

    north_end = core_lx + row_width(NORTH_ROW) + HALO_SIDE
    clusters = {
        "ftx": (core_lx, core_ly, south_x - HALO_SIDE, core_ly + CLUSTER_DEPTH),
        "arx": (north_end, core_uy - CLUSTER_DEPTH, core_ux, core_uy),
    }

    with open(args.tcl, "w") as out:
        out.write("# generated by flow/floorplan.py from the netlist and flow/pad_order.csv\n")
        out.write("set fp_die {0 0 %.3f %.3f}\n" % (die_side, die_side))
        out.write("set fp_core {%.3f %.3f %.3f %.3f}\n" % (core_lx, core_ly, core_ux, core_uy))
        out.write("set fp_io_offset %.3f\n" % io_offset)
        out.write("set fp_utilization %.4f\n" % utilization)
        out.write("set fp_halo_pin %.3f\n" % HALO_PIN)
        out.write("set fp_halo_side %.3f\n" % HALO_SIDE)
        out.write("set fp_ring {%.3f %.3f %.3f}\n" % (RING_OFFSET, RING_WIDTH, RING_SPACING))
        out.write("set fp_macros {\n")
        for direction, bank, pattern, x, y, orient in placements:
            out.write("  {%s %s %s %.3f %.3f %s}\n" % (direction, bank, pattern, x, y, orient))
        out.write("}\n")
        out.write("set fp_clusters {\n")
        for port, box in clusters.items():
            out.write("  {%s %.3f %.3f %.3f %.3f}\n" % ((port,) + tuple(snap(v, GRID) for v in box)))
        out.write("}\n")
        out.write("set fp_root_cluster {%.3f %.3f %.3f %.3f}\n" % tuple(snap(v, GRID) for v in root_cluster))
        out.write("set fp_west_opening {%.3f %.3f %.3f %.3f}\n" % tuple(snap(v, GRID) for v in west_opening))
        out.write("set fp_pads {\n")
        for row, position, kind, entry in pad_plan:
            master = SUPPLY_PADS.get(entry, "-")
            out.write("  {%s %.3f %s {%s} %s}\n" % (row, position, kind, entry, master))
        out.write("}\n")

    lines = [
        "standard cells in the netlist  %10.0f um2" % cell_area,
        "flip-flops                     %10d" % flops,
        "scan flip-flop allowance       %10.0f um2" % scan_area,
        "tree and repair allowance      %10.0f um2 (%.0f%%)" % (placed_area * TREE_AND_REPAIR, TREE_AND_REPAIR * 100),
        "macros                         %10.0f um2" % macro_area,
        "core side                      %10.3f um" % core_side,
        "die side                       %10.3f um" % die_side,
        "core to die                    %10.3f um" % margin,
        "planned utilization            %10.1f %%" % (utilization * 100),
        "placed utilization at start    %10.1f %%" % ((placed_area + macro_area) / core_side ** 2 * 100),
        "receive band height            %10.1f um" % receive_band,
        "transmit band height           %10.1f um" % transmit_band,
        "north row opening (east)       %10.1f um" % north_opening,
        "south row opening (west)       %10.1f um" % south_opening,
        "spine openings (each end)      %10.1f um" % spine_opening,
        "pad row length                 %10.1f um" % row_length,
        "frx pads / receive band centre %10.1f / %.1f um" % (
            sum(pad_centres["frx_data[%d]" % i] for i in range(8)) / 8,
            upper_back + spine_height + HALO_PIN + receive_band / 2),
        "atx pads / transmit band centre%10.1f / %.1f um" % (
            sum(pad_centres["atx_data[%d]" % i] for i in range(8)) / 8,
            core_ly + south_height + HALO_PIN + transmit_band / 2),
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
