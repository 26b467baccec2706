#!/usr/bin/env python3
"""Copies a flat netlist for the equivalence check: output ports become inner
wires, the nets that given pins drive are held, and given input pins read a
constant in place of their nets."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--drop", nargs="*", default=[], metavar="PORT")
parser.add_argument("--hold-net", nargs="*", default=[], metavar="INSTANCE/PIN=VALUE")
parser.add_argument("--hold-pin", nargs="*", default=[], metavar="INSTANCE/PIN=VALUE")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"{arguments.netlist}: no module header")

# outputs that the rtl drives otherwise
names = [name.strip() for name in header.group(1).split(",")]
for port in arguments.drop:
    if port not in names:
        raise SystemExit(f"{arguments.netlist}: no port {port}")
    names.remove(port)
    pattern = rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;"
    text, count = re.subn(pattern, rf"\1wire\2{port};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{arguments.netlist}: {count} output declarations of {port}")
start, end = header.span(1)
text = text[:start] + ",\n    ".join(names) + text[end:]


def cut(text, item):
    """Takes the pin off its net, leaving (@) in its place; gives the text, the net and the value."""
    place, _, value = item.partition("=")
    instance, _, pin = place.rpartition("/")
    if value not in ("0", "1") or not instance:
        raise SystemExit(f"{item}: give INSTANCE/PIN=0 or 1")
    cell = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not cell:
        raise SystemExit(f"{arguments.netlist}: no instance {instance}")
    connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell.group(1))
    if not connection:
        raise SystemExit(f"{arguments.netlist}: {instance} has no pin {pin} on a net")
    return text[:cell.start(1)] + cell.group(1).replace(connection.group(0), f".{pin}(@)") + text[cell.end(1):], \
        connection.group(1).strip(), value


# nets held behind a driver, and pins that read a constant
holds = []
for item in arguments.hold_net:
    text, net, value = cut(text, item)
    text = text.replace("(@)", "()", 1)
    holds.append(f"  assign {net} = 1'b{value};\n")
for item in arguments.hold_pin:
    text, net, value = cut(text, item)
    text = text.replace("(@)", f"(1'b{value})", 1)

if holds:
    at = text.rindex("endmodule")
    text = text[:at] + "".join(holds) + text[at:]
open(arguments.copy, "w").write(text)
