#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

GROUP = re.compile(r"spare_x(\d+)_y(\d+)_(flop|mux|nand|nor|aoi|tie_\d+)$")
ROLES = {
    "flop": "sg13g2_dfrbp_1",
    "mux": "sg13g2_mux2_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
}
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


def fail(text):
    print("CHECK-SPARES FAIL %s" % text)
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                kind = "inputs" if words[1] == "INPUT" else "outputs"
                masters[name][kind].add(pin)
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
                masters[name]["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail("the DEF has no %s section" % name)
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--share", nargs=2, type=float, default=(0.8, 1.5), help="band of spare cells in %% of logic")
    parser.add_argument("--distance", type=float, default=250.0, help="um from any cell to its nearest group")
    parser.add_argument("--allow-used", action="store_true", help="an ECO layout: fully wired spare cells count as used")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail("missing %s" % path)
    masters = read_lef(args.lef)
    text = open(args.def_file).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units_match:
        fail("the DEF has no units")
    units = float(units_match.group(1))

    # placed cells
    cells = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or not place:
            fail("component not placed or not read: %s" % statement[:80])
        name, master = match.groups()
        if master not in masters:
            fail("no LEF for %s" % master)
        width, height = masters[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        cells[name] = (master, x, y, width, height)

    # nets by pin
    net_of = {}
    net_pins = {}
    for statement in section(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            fail("net not read: %s" % statement[:80])
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        net_pins[match.group(1)] = pins
        for pin in pins:
            net_of[pin] = match.group(1)

    # groups
    groups = {}
    for name, cell in cells.items():
        match = GROUP.match(name)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            groups.setdefault(key, {})[match.group(3)] = name
    if not groups:
        fail("no spare group in %s" % args.def_file)
    problems = []
    spare_names = []
    for key, members in sorted(groups.items()):
        for role, master in ROLES.items():
            if role not in members:
                problems.append("spare_x%d_y%d has no %s" % (key + (role,)))
            elif cells[members[role]][0] != master:
                problems.append("%s is %s, not %s" % (members[role], cells[members[role]][0], master))
            else:
                spare_names.append(members[role])

    # free cells have every input tied and the output open; after an ECO a
    # used cell drives a net and may keep some inputs tied
    used = set()
    for name in spare_names:
        master = masters[cells[name][0]]
        untied = []
        for pin in master["inputs"]:
            net = net_of.get((name, pin))
            tied = net is not None and any(
                cells.get(inst, ("",))[0].startswith("sg13g2_tie") for inst, _pin in net_pins[net] if inst != name)
            if not tied:
                untied.append(pin)
        driving = [pin for pin in master["outputs"]
                   if net_of.get((name, pin)) is not None and len(net_pins[net_of[(name, pin)]]) > 1]
        if not untied and not driving:
            continue
        if args.allow_used and driving and all(net_of.get((name, pin)) is not None for pin in master["inputs"]):
            used.add(name)
            continue
        problems += ["%s/%s is not tied" % (name, pin) for pin in untied]
        problems += ["%s/%s drives %s" % (name, pin, net_of[(name, pin)]) for pin in driving]

    # share of the logic instances
    logic = [n for n, c in cells.items()
             if masters[c[0]]["class"].startswith("CORE") and not NOT_LOGIC.match(c[0])]
    share = 100.0 * len(spare_names) / len(logic) if logic else 0.0
    if not args.share[0] <= share <= args.share[1]:
        problems.append("spare share %.2f %% outside %.1f to %.1f %%" % (share, args.share[0], args.share[1]))

    # distance from every standard cell to its nearest group, group at the centre of its cells
    centres = []
    for key, members in sorted(groups.items()):
        points = [(cells[n][1] + cells[n][3] / 2, cells[n][2] + cells[n][4] / 2) for r, n in members.items() if r in ROLES]
        if all(n in used for r, n in members.items() if r in ROLES):
            continue
        if points:
            centres.append((key, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    spread = max(abs(cells[n][1] + cells[n][3] / 2 - cx) + abs(cells[n][2] + cells[n][4] / 2 - cy)
                 for key, cx, cy in centres for r, n in groups[key].items() if r in ROLES)
    standard = [n for n, c in cells.items() if masters[c[0]]["class"].startswith("CORE")]
    worst = (0.0, None, None)
    far = 0
    for name in standard:
        master, x, y, width, height = cells[name]
        px, py = x + width / 2, y + height / 2
        distance, key = min((abs(px - cx) + abs(py - cy), key) for key, cx, cy in centres)
        if distance > args.distance:
            far += 1
        if distance > worst[0]:
            worst = (distance, name, key)
    if far:
        problems.append("%d cells farther than %.0f um from a group, worst %s at %.1f um" % (
            far, args.distance, worst[1], worst[0]))

    # spare-cell map
    os.makedirs(os.path.dirname(os.path.abspath(args.map)), exist_ok=True)
    with open(args.map, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "tile_column", "tile_row", "cell", "master", "role", "x_um", "y_um", "state"])
        for key, members in sorted(groups.items()):
            for role in list(ROLES) + sorted(r for r in members if r not in ROLES):
                if role in members:
                    name = members[role]
                    writer.writerow(["spare_x%d_y%d" % key, key[0], key[1], name, cells[name][0],
                                     role if role in ROLES else "tie", "%.2f" % cells[name][1], "%.2f" % cells[name][2],
                                     "used" if name in used else "free"])

    summary = ("%d groups, %d spare cells of %d logic instances (%.2f %%, band %.1f to %.1f %%), "
               "farthest cell %.1f um from a group (limit %.0f um), group spread %.1f um") % (
        len(groups), len(spare_names), len(logic), share, args.share[0], args.share[1], worst[0], args.distance, spread)
    summary += ", %d cells used in %d groups, distance over the %d groups with a free cell" % (
        len(used), len({GROUP.match(n).group(1, 2) for n in used}), len(centres))
    lines = ["layout: %s" % args.def_file, "map: %s" % args.map, summary,
             "farthest cell: %s, nearest group spare_x%d_y%d" % (worst[1], worst[2][0], worst[2][1])]
    lines += ["problem: %s" % p for p in problems[:50]]
    if len(problems) > 50:
        lines.append("problem: %d more" % (len(problems) - 50))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    if problems:
        fail("%s; %d problems, first: %s" % (summary, len(problems), problems[0]))
    print("CHECK-SPARES PASS %s" % summary)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        fail("could not read the layout (%s: %s)" % (type(error).__name__, error))
