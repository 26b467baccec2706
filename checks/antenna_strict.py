import argparse
import os
import subprocess
import sys
import traceback
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--decks", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--klayout", default="klayout")
args = parser.parse_args()


def finish(passed, text, lines=()):
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        for line in lines:
            stream.write(line + "\n")
        stream.write(f"CHECK-ANTENNA-STRICT {'PASS' if passed else 'FAIL'} {text}\n")
    print(f"CHECK-ANTENNA-STRICT {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    finish(False, f"crashed ({kind.__name__}: {value})")


sys.excepthook = crash

kit_deck = os.path.join(args.decks, "antenna.drc")
for path in (args.gds, kit_deck):
    if not os.path.isfile(path):
        finish(False, f"missing {path}")

# strict copy of the kit's antenna deck
# The kit's deck takes a gate as protected when a diode joins its net on any
# layer, even one above the metal being judged. The copy counts a diode only
# where it already joins the net at that layer, and judges every gate by the
# ratio without a diode.
edits = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)
with open(kit_deck) as stream:
    deck = stream.read()
for old, new in edits:
    if deck.count(old) != 1:
        finish(False, f"the kit's antenna deck holds '{old}' {deck.count(old)} times, expected once")
    deck = deck.replace(old, new)
lines = deck.split("\n")
script_lines = [n for n, line in enumerate(lines) if line.strip().startswith("script_dir =")]
if len(script_lines) != 1:
    finish(False, f"the kit's antenna deck sets script_dir {len(script_lines)} times, expected once")
lines[script_lines[0]] = f"script_dir = '{os.path.abspath(args.decks)}'"

os.makedirs(args.work, exist_ok=True)
strict_deck = os.path.join(args.work, "antenna_strict.drc")
with open(strict_deck, "w") as stream:
    stream.write("\n".join(lines))

# run
database = os.path.join(args.work, "antenna_strict.lyrdb")
if os.path.exists(database):
    os.remove(database)
log = os.path.join(args.work, "antenna_strict.log")
with open(log, "w") as stream:
    result = subprocess.run([args.klayout, "-b", "-r", strict_deck, "-rd", f"input={os.path.abspath(args.gds)}",
                             "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(database)}"],
                            stdout=stream, stderr=subprocess.STDOUT)
if result.returncode != 0:
    finish(False, f"klayout stopped with code {result.returncode}, see {log}")
if not os.path.isfile(database):
    finish(False, f"no marker database written, see {log}")
with open(log) as stream:
    if "Ant.b" not in stream.read():
        finish(False, f"rule Ant.b was not executed, see {log}")

# markers by rule
root = ElementTree.parse(database).getroot()
items = root.find("items")
if items is None:
    finish(False, f"{database} has no items section")
counts = {}
for item in items:
    category = item.find("category")
    name = category.text.strip("'") if category is not None and category.text else "unnamed"
    counts[name] = counts.get(name, 0) + 1
report = [f"{name}: {count} markers" for name, count in sorted(counts.items())]
total = sum(counts.values())
if total:
    finish(False, f"{total} markers ({', '.join(report)}) in {args.gds}", report)
finish(True, f"0 markers in {args.gds}, deck {strict_deck}", report)
