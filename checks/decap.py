#!/usr/bin/env python3
import argparse
import os
import re
import sys

DECAP = re.compile(r"sg13g2_decap_")
FILL = re.compile(r"sg13g2_fill_")


def fail(text):
    print("CHECK-DECAP FAIL %s" % text)
    sys.exit(1)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "CLASS" and macro is not None and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    masters[macro]["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return masters, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=60.0, help="least decap share of the free row area in %%")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail("missing %s" % path)
    masters, sites = read_lef(args.lef)
    text = open(args.def_file).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units_match:
        fail("the DEF has no units")
    units = float(units_match.group(1))

    # row area
    row_area = 0.0
    rows = 0
    for site, x_count, y_count in re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M):
        if site not in sites:
            fail("no LEF for site %s" % site)
        row_area += int(x_count) * int(y_count) * sites[site][0] * sites[site][1]
        rows += 1
    if not rows:
        fail("the DEF has no rows")

    # standard cells by kind
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail("the DEF has no COMPONENTS section")
    decap_area = fill_area = other_area = 0.0
    decap_count = 0
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 3:
            continue
        master = words[2]
        if master not in masters or masters[master]["size"] is None:
            fail("no LEF for %s" % master)
        if not masters[master]["class"].startswith("CORE"):
            continue
        if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER) ", statement):
            fail("%s is not placed" % words[1])
        width, height = masters[master]["size"]
        if DECAP.match(master):
            decap_area += width * height
            decap_count += 1
        elif FILL.match(master):
            fill_area += width * height
        else:
            other_area += width * height

    free_area = row_area - other_area
    if free_area <= 0:
        fail("no free row area (rows %.0f um2, cells %.0f um2)" % (row_area, other_area))
    share = 100.0 * decap_area / free_area
    summary = ("decap %.0f um2 in %d cells is %.1f %% of the free row area %.0f um2 (limit %.0f %%); "
               "rows %.0f um2, other cells %.0f um2, fill %.0f um2") % (
        decap_area, decap_count, share, free_area, args.limit, row_area, other_area, fill_area)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("layout: %s\n%s\n" % (args.def_file, summary))
    if share < args.limit:
        fail(summary)
    print("CHECK-DECAP PASS %s" % summary)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        fail("could not read the layout (%s: %s)" % (type(error).__name__, error))
