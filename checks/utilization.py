#!/usr/bin/env python3
import argparse
import re
import sys

TARGET = 52.0

# The core side moves in steps of one row and site pitch (30.24 um), and
# each step moves the figure by about 1.6 points at this size. The band is
# one such step either way, rounded up to whole points.
BAND = 2.0

SKIPPED = re.compile(r"sg13g2_(fill|decap)")
SPARE = re.compile(r"spare_")


def fail(text):
    print("CHECK-UTILIZATION FAIL %s" % text)
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("the DEF gives no units")
    units = float(units.group(1))

    # core, as the floorplan set it
    plan = re.search(r"^set fp_core \{([-\d. ]+)\}$", open(args.plan).read(), re.M)
    if not plan or len(plan.group(1).split()) != 4:
        fail("the floorplan gives no core")
    core = [float(value) for value in plan.group(1).split()]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail("the DEF gives no die area")
    die = [int(value) / units for value in die.groups()]
    if not (die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]):
        fail("the core %s lies outside the die %s" % (core, die))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # cells
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail("the DEF has no COMPONENTS section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        fail("the DEF lists %d components but holds %d" % (int(match.group(1)), len(statements)))
    area = {"cells": 0.0, "fill": 0.0, "spare": 0.0, "macros": 0.0}
    count = {"cells": 0, "fill": 0, "spare": 0, "macros": 0, "pads": 0}
    for statement in statements:
        parts = re.match(r"- (\S+) (\S+)", statement)
        if not parts:
            fail("unparsed component: %s" % statement[:80])
        name, master = parts.groups()
        if master not in masters or masters[master]["size"] is None:
            fail("component %s has master %s, which no LEF sizes" % (name, master))
        if not re.search(r"\+ (PLACED|FIXED|COVER)", statement):
            fail("component %s is not placed" % name)
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind == "BLOCK":
            group = "macros"
        elif kind == "CORE":
            group = "fill" if SKIPPED.match(master) else "spare" if SPARE.match(name) else "cells"
        else:
            count["pads"] += 1
            continue
        area[group] += width * height
        count[group] += 1

    counted = area["cells"] + area["macros"]
    utilization = 100.0 * counted / core_area
    everything = 100.0 * (counted + area["fill"] + area["spare"]) / core_area
    square = abs(core_width - core_height) < 1.0 / units
    within = abs(utilization - TARGET) <= BAND

    lines = [
        "core                          %9.2f x %.2f um (%s)" % (core_width, core_height, "square" if square else "not square"),
        "core area                     %12.0f um2" % core_area,
        "standard cells                %12.0f um2  %6d cells" % (area["cells"], count["cells"]),
        "macros                        %12.0f um2  %6d" % (area["macros"], count["macros"]),
        "fill and decap                %12.0f um2  %6d cells" % (area["fill"], count["fill"]),
        "spare cells                   %12.0f um2  %6d cells" % (area["spare"], count["spare"]),
        "pads and corners outside      %12s      %6d" % ("", count["pads"]),
        "utilization, cells and macros %11.2f %%   target %.0f %% within %.0f points" % (utilization, TARGET, BAND),
        "utilization, every cell       %11.2f %%" % everything,
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    figures = "utilization %.2f %% (band %.0f to %.0f %%), every cell %.2f %%, core %.2f x %.2f um" % (
        utilization, TARGET - BAND, TARGET + BAND, everything, core_width, core_height)
    if not square:
        fail("core is not square: " + figures)
    if not within:
        fail(figures)
    print("CHECK-UTILIZATION PASS " + figures)


if __name__ == "__main__":
    main()
