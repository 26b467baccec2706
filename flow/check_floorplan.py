#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan

# targets
UTILIZATION = (0.505, 0.535)
CHAIN_COUNT = 4
CHAIN_BALANCE = 0.05
ROW_OPENING = 250.0
SPINE_OPENING = 100.0
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0
SPARE_TILES = 10
SPARE_INPUTS = {
    "flop": ("sg13g2_dfrbp_1", ("D", "CLK", "RESET_B")),
    "mux": ("sg13g2_mux2_1", ("A0", "A1", "S")),
    "nand": ("sg13g2_nand2_1", ("A", "B")),
    "nor": ("sg13g2_nor2_1", ("A", "B")),
    "aoi": ("sg13g2_a21oi_1", ("A1", "A2", "B1")),
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FIRST_STAGE = re.compile(r"sync|(^|[./])stage\\?\[0\\?\]", re.I)
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []
passes = []


def check(ok, text):
    print("%s %s" % ("PASS" if ok else "FAIL", text))
    (passes if ok else failures).append(text)


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("check: the DEF has no %s section" % name)
        found[name] = [s.strip() for s in match.group(1).split(";") if s.strip()]
    return found


def read_plan(path):
    plan = {}
    text = open(path).read()
    for key, value in re.findall(r"^set (fp_\w+) (\S+)$", text, re.M):
        plan[key] = value
    for key, value in re.findall(r"^set (fp_\w+) \{([^{}\n]*)\}$", text, re.M):
        plan[key] = value.split()
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, classes = floorplan.read_lef_sizes(args.lef)
    plan = read_plan(args.plan)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    parts = sections(text)
    core = [float(v) for v in plan["fp_core"]]
    halo_pin = float(plan["fp_halo_pin"])
    halo_side = float(plan["fp_halo_side"])

    # components
    cells = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            check(False, "component %s is placed" % match.group(1))
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        width, height = sizes[master]
        if place.group(4) in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells[name] = (master, x, y, x + width, y + height, place.group(4))

    # nets: pins of each net
    nets = {}
    for statement in parts["NETS"]:
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads[(inst, pin)] = net

    # the sign-off netlist reader refuses a name that is both an instance and a net
    clashes = sorted(set(cells) & set(nets))
    check(not clashes, "no instance shares its name with a net (%d)%s" % (
        len(clashes), ", first %s" % clashes[0] if clashes else ""))

    # die, core and utilization
    check(abs(die[2] - die[3]) < 1e-6 and die[0] == 0 and die[1] == 0, "die is square (%.1f um)" % die[2])
    core_side = core[2] - core[0]
    check(abs(core_side - (core[3] - core[1])) < 1e-6, "core is square (%.1f um)" % core_side)
    rows = [tuple(int(v) / units for v in m) for m in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
    check(all(core[0] - 1e-6 <= x <= core[2] and core[1] - 1e-6 <= y <= core[3] for x, y in rows),
          "rows lie in the core")
    macro_area = sum((c[3] - c[1]) * (c[4] - c[2]) for c in cells.values() if classes[c[0]] == "BLOCK")
    cell_area = sum((c[3] - c[1]) * (c[4] - c[2]) for c in cells.values()
                    if classes[c[0]] == "CORE" and not re.match(r"sg13g2_(fill|decap)", c[0]))
    placed = (cell_area + macro_area) / core_side ** 2
    planned = float(plan["fp_utilization"])
    check(UTILIZATION[0] <= planned <= UTILIZATION[1],
          "planned utilization with tree and repair %.1f %% is about 52 %%" % (planned * 100))
    check(placed <= UTILIZATION[1], "placed utilization %.1f %% leaves room for tree and repair" % (placed * 100))

    # macros: bands, orientation, grid, keep-outs
    macros = {name: c for name, c in cells.items() if classes[c[0]] == "BLOCK"}
    check(len(macros) == 10, "ten macros (%d)" % len(macros))
    rows_by_band = {}
    for band_name, band in (("north", floorplan.NORTH_ROW), ("upper", floorplan.SPINE_UPPER),
                            ("lower", floorplan.SPINE_LOWER), ("south", floorplan.SOUTH_ROW)):
        for direction, bank, pattern, orient in band:
            found = [n for n, c in macros.items()
                     if re.fullmatch(pattern.replace("*", ".*"), c[0])
                     and re.search(r"(^|[^a-z])%s([^a-z]|$)" % direction, n)
                     and re.search(r"(^|[^a-z])%s([^a-z0-9]|$)" % bank, n)]
            if len(found) != 1:
                check(False, "one macro for %s.%s" % (direction, bank))
                continue
            master, x1, y1, x2, y2, def_orient = macros[found[0]]
            check(ORIENT.get(def_orient) == orient, "%s.%s is %s (%s)" % (direction, bank, orient, ORIENT.get(def_orient)))
            on_grid = all(abs(v * 200 - round(v * 200)) < 1e-6 for v in (x1, y1))
            check(on_grid, "%s.%s on the manufacturing grid" % (direction, bank))
            check(core[0] <= x1 and x2 <= core[2] and core[1] <= y1 and y2 <= core[3], "%s.%s inside the core" % (direction, bank))
            rows_by_band.setdefault(band_name, []).append((x1, x2))
    for band_name, limit, edge in (("north", ROW_OPENING, "east"), ("south", ROW_OPENING, "west"),
                                   ("upper", SPINE_OPENING, "both"), ("lower", SPINE_OPENING, "both")):
        spans = rows_by_band.get(band_name, [])
        if not spans:
            continue
        west = min(s[0] for s in spans) - core[0] - halo_side
        east = core[2] - max(s[1] for s in spans) - halo_side
        opening = {"east": east, "west": west, "both": min(east, west)}[edge]
        check(opening >= limit, "%s row opening %s %.1f um (at least %.0f)" % (band_name, edge, opening, limit))

    keep_outs = []
    for name, (master, x1, y1, x2, y2, orient) in macros.items():
        box = [x1 - halo_side, y1 - halo_side, x2 + halo_side, y2 + halo_side]
        if orient == "N":
            box[1] = y1 - halo_pin
        else:
            box[3] = y2 + halo_pin
        keep_outs.append((name, box))
    intruders = []
    for name, (master, x1, y1, x2, y2, orient) in cells.items():
        if classes[master] != "CORE":
            continue
        for macro, box in keep_outs:
            if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                intruders.append((name, macro))
    check(not intruders, "no cell in a macro keep-out (%d; pin side %.0f um, other sides %.0f um)%s" % (
        len(intruders), halo_pin, halo_side, "" if not intruders else ", first %s near %s" % intruders[0]))

    # transmit launch clusters inside their fences
    regions = {name: [int(v) / units for v in box] for name, *box in re.findall(
        r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE", text)}
    groups = {}
    for statement in re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M).group(1).split(";"):
        words = statement.split("+")[0].split()
        if len(words) > 2 and words[0] == "-":
            groups[words[1]] = words[2:]
    for port in ("ftx", "arx"):
        members = groups.get("%s_launch" % port, [])
        box = regions.get("%s_launch" % port)
        outside = [m for m in members if box is None or not (
            box[0] <= cells[m][1] and cells[m][3] <= box[2] and box[1] <= cells[m][2] and cells[m][4] <= box[3])]
        launch = [m for m in members if re.search(r"launch|clock", m)]
        check(box is not None and len(launch) >= 20 and not outside,
              "%s launch cluster of %d cells (%d registers) inside its fence" % (port, len(members), len(launch)))

    # pads: sides and order
    offset = float(plan["fp_io_offset"])
    depth = floorplan.PAD_DEPTH

    def side_of(c):
        if c[4] <= offset + depth + 1e-6:
            return "south"
        if c[2] >= die[3] - offset - depth - 1e-6:
            return "north"
        if c[3] <= offset + depth + 1e-6:
            return "west"
        if c[1] >= die[2] - offset - depth - 1e-6:
            return "east"
        return "core"

    port_pad = {}
    for net, pins in nets.items():
        ports = [p for i, p in pins if i == "PIN"]
        pads = [i for i, p in pins if i != "PIN" and p == "pad"]
        for port in ports:
            if pads:
                port_pad[port] = pads[0]
    expected = {}
    with open(args.pads) as handle:
        for row in csv.DictReader(handle):
            if row["pad"] != "gap":
                expected.setdefault(row["side"], []).append(row["pad"])
    supply = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss", "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
    for side, entries in expected.items():
        placed_pads = sorted(((c[1] if side in ("north", "south") else c[2]), n) for n, c in cells.items()
                             if c[0].startswith("sg13g2_IOPad") and side_of(c) == side)
        seen = []
        for _position, name in placed_pads:
            master = cells[name][0]
            kind = [k for k, m in supply.items() if m == master]
            seen.append(kind[0] if kind else next((p for p, i in port_pad.items() if i == name), "?" + name))
        check(seen == entries, "%s pads in the order of the pad list%s" % (
            side, "" if seen == entries else " (first difference at %s)" % next(
                (e for e, s in zip(entries, seen + [None] * len(entries)) if e != s), "?")))
        for pair in (("vdd", "vss"), ("iovdd", "iovss")):
            check(min(seen.count(pair[0]), seen.count(pair[1])) >= 1, "%s side has a %s/%s pair" % (side, pair[0], pair[1]))
    all_pads = [c[0] for c in cells.values() if c[0].startswith("sg13g2_IOPad")]
    for kind, count in (("vdd", 6), ("vss", 6), ("iovdd", 5), ("iovss", 5)):
        check(all_pads.count(supply[kind]) == count, "%d %s pads (%d)" % (count, kind, all_pads.count(supply[kind])))

    # routing layers
    setup = open(args.setup).read()
    layer_settings = re.findall(r"set_routing_layers(.*)", setup)
    check(len(layer_settings) == 1, "one set_routing_layers setting")
    for kind, low, high in re.findall(r"-(signal|clock) (\S+)-(\S+)", "".join(layer_settings)):
        check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
              "%s routing on %s to %s, within Metal1 to Metal5" % (kind, low, high))
    for statement in parts["PINS"]:
        if "USE SIGNAL" in statement or "USE CLOCK" in statement:
            layers = re.findall(r"LAYER (\S+)", statement)
            if any(layer not in SIGNAL_LAYERS for layer in layers):
                check(False, "port %s on %s" % (statement.split()[1], layers))
    high_wires = re.findall(r"(?:ROUTED|NEW) (TopMetal\d)", re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0))
    check(not high_wires, "no signal wire above Metal5 (%d)" % len(high_wires))

    # TopMetal2 supply wires wider than 5 um keep 5 um to a neighbour over a run of 50 um
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    wires = []
    for width, points in re.findall(r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE \w+((?: \( [-\d*]+ [-\d*]+ \))+)",
                                    special.group(0) if special else ""):
        half = int(width) / units / 2
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
        x0, y0 = int(coordinates[0][0]), int(coordinates[0][1])
        for cx, cy in coordinates[1:]:
            x1 = x0 if cx == "*" else int(cx)
            y1 = y0 if cy == "*" else int(cy)
            lx, hx = sorted((x0 / units, x1 / units))
            ly, hy = sorted((y0 / units, y1 / units))
            if ly == hy:
                wires.append((lx, ly - half, hx, hy + half))
            else:
                wires.append((lx - half, ly, hx + half, hy))
            x0, y0 = x1, y1
    close = []
    for index, a in enumerate(wires):
        for b in wires[index + 1:]:
            if min(a[2] - a[0], a[3] - a[1]) <= TM2_WIDE and min(b[2] - b[0], b[3] - b[1]) <= TM2_WIDE:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > 0 and gap_y <= 0:
                gap, run = gap_x, min(a[3], b[3]) - max(a[1], b[1])
            elif gap_y > 0 and gap_x <= 0:
                gap, run = gap_y, min(a[2], b[2]) - max(a[0], b[0])
            else:
                continue
            if gap < TM2_SPACING - 1e-6 and run > TM2_RUN:
                close.append((a, b, gap, run))
    check(wires and not close, "TopMetal2 grid keeps 5 um beside wires over 5 um wide (%d wires, %d too close)%s" % (
        len(wires), len(close), "" if not close else ", first at %.1f %.1f, %.2f um apart over %.0f um" % (
            close[0][0][0], close[0][0][1], close[0][2], close[0][3])))

    # scan chains, traced from the scan-in pads through buffers and lockup latches
    scan_flops = {n for n, c in cells.items() if re.match(r"sg13g2_sdf", c[0])}
    chained = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        port_in = "scan_in[%d]" % chain
        port_out = "scan_out[%d]" % chain
        if port_in not in port_pad or port_out not in port_pad:
            check(False, "chain %d has scan pads" % chain)
            continue
        net = loads.get((port_pad[port_in], "p2c"))
        out_net = loads.get((port_pad[port_out], "c2p"))
        flops = []
        visited = set()
        while net and net != out_net and net not in visited:
            visited.add(net)
            frontier = [net]
            step = None
            while frontier and step is None:
                current = frontier.pop()
                if current == out_net:
                    step = ("end", None)
                    break
                for inst, pin in nets.get(current, []):
                    master = cells.get(inst, ("",))[0]
                    if pin == "SCD" and inst in scan_flops:
                        step = ("flop", inst)
                    elif pin == "D" and master.startswith("sg13g2_dllrq"):
                        step = ("latch", inst)
                    elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                        frontier.append(loads.get((inst, "X")) or loads.get((inst, "Y")))
            if step is None:
                break
            if step[0] == "end":
                net = out_net
                break
            if step[0] == "flop":
                flops.append(step[1])
            net = loads.get((step[1], "Q"))
        reached = net == out_net or (out_net in visited)
        check(reached and flops, "chain %d runs from %s to %s (%d flip-flops)" % (chain, port_in, port_out, len(flops)))
        if flops:
            check(not FIRST_STAGE.search(flops[-1]), "chain %d ends on %s, not a synchronizer's first stage" % (chain, flops[-1]))
        lengths.append(len(flops))
        chained.update(flops)
    check(len(lengths) == CHAIN_COUNT, "%d scan chains" % CHAIN_COUNT)
    check(chained == scan_flops, "every scan flip-flop is in a chain (%d of %d)" % (len(chained & scan_flops), len(scan_flops)))
    if lengths and max(lengths) > 0:
        imbalance = (max(lengths) - min(lengths)) / max(lengths)
        check(imbalance <= CHAIN_BALANCE, "chains balanced within 5 %% (%.2f %%, %s)" % (imbalance * 100, lengths))

    # spare groups: one a tile, whole, tied off and out of the chains
    spare = re.compile(r"spare_x(\d+)_y(\d+)_(\w+)$")
    groups = {}
    for name, cell in cells.items():
        match = spare.match(name)
        if match and match.group(3) in SPARE_INPUTS:
            groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name
    tiles = {(x, y) for x in range(SPARE_TILES) for y in range(SPARE_TILES)}
    whole = [key for key, members in groups.items()
             if all(members.get(role) and cells[members[role]][0] == master for role, (master, _pins) in SPARE_INPUTS.items())]
    check(set(groups) == tiles and len(whole) == len(tiles), "%d spare groups of %d cells, one a tile (%d groups, %d whole)" % (
        len(tiles), len(SPARE_INPUTS), len(groups), len(whole)))
    loose = []
    for members in groups.values():
        for role, name in members.items():
            for pin in SPARE_INPUTS[role][1]:
                net = loads.get((name, pin))
                if net is None or not any(cells.get(inst, ("",))[0].startswith("sg13g2_tie") for inst, _pin in nets[net]):
                    loose.append("%s/%s" % (name, pin))
    check(not loose, "every spare input tied off (%d loose)%s" % (len(loose), ", first %s" % loose[0] if loose else ""))
    spare_flops = {members["flop"] for members in groups.values() if "flop" in members}
    plain = sorted(n for n, c in cells.items() if re.match(r"sg13g2_df", c[0]) and n not in spare_flops)
    check(not plain, "every flip-flop but the spares is a scan flip-flop (%d others)%s" % (
        len(plain), ", first %s" % plain[0] if plain else ""))
    check(not spare_flops & chained, "no spare flip-flop in a chain")

    print("floorplan: %d passed, %d failed" % (len(passes), len(failures)))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
