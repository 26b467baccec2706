#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist from pad to pad."""

import argparse
import math
import re
import sys

CHAINS = 4
FLOP = re.compile(r"sg13g2_sdfrbp")
LATCH = re.compile(r"sg13g2_dllrq")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MUX = re.compile(r"sg13g2_mux2")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
                continue
            cell, name, connections = match.groups()
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def pad_net(self, port, pin):
        for name, pins in self.pins.items():
            if self.cells[name].startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return name, pins[pin]
        sys.exit(f"scan_chains: no pad on {port}")

    def source(self, net):
        inversions = 0
        while net in self.driver:
            name = self.driver[net][0]
            if INVERTER.match(self.cells[name]):
                inversions += 1
            elif not BUFFER.match(self.cells[name]):
                break
            net = self.pins[name]["A"]
        return net, inversions

    def clock_inversions(self, net, select_net, seen=None):
        # inversions from the clk pad, with test_mode set
        seen = seen if seen is not None else set()
        if net in seen:
            sys.exit(f"scan_chains: clock loop at {net}")
        seen.add(net)
        if net not in self.driver:
            sys.exit(f"scan_chains: clock net {net} has no driver")
        name, _ = self.driver[net]
        cell = self.cells[name]
        pins = self.pins[name]
        if cell.startswith("sg13g2_IOPad"):
            if pins.get("pad") != "clk":
                sys.exit(f"scan_chains: clock net {net} comes from {pins.get('pad')}, not clk")
            return 0
        if INVERTER.match(cell):
            return 1 + self.clock_inversions(pins["A"], select_net, seen)
        if BUFFER.match(cell):
            return self.clock_inversions(pins["A"], select_net, seen)
        if CLOCK_GATE.match(cell):
            return self.clock_inversions(pins["CLK"], select_net, seen)
        if MUX.match(cell):
            select, inversions = self.source(pins.get("S"))
            if select != select_net or inversions % 2:
                sys.exit(f"scan_chains: clock mux {name} is not selected by test_mode")
            return self.clock_inversions(pins["A1"], select_net, seen)
        sys.exit(f"scan_chains: clock net {net} is driven by {cell} {name}")

    def successor(self, net, end_net):
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end_net:
                found.append(("end", None, inversions))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif LATCH.match(cell) and pin == "D" and name.startswith("scan_lockup"):
                    found.append(("latch", name, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.pins[name]["X"], inversions))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.pins[name]["Y"], inversions + 1))
        return found


def trace(netlist, chain, select_net):
    _, start = netlist.pad_net(f"scan_in[{chain}]", "p2c")
    _, end_net = netlist.pad_net(f"scan_out[{chain}]", "c2p")
    elements = []
    inversions = 0
    net = start
    seen = set()
    while True:
        found = netlist.successor(net, end_net)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            sys.exit(f"scan_chains: chain {chain} after {elements[-1][1] if elements else 'scan_in'}"
                     f" reaches {names}")
        kind, name, extra = found[0]
        inversions += extra
        if kind == "end":
            return elements, inversions
        if name in seen:
            sys.exit(f"scan_chains: chain {chain} loops at {name}")
        seen.add(name)
        pins = netlist.pins[name]
        if kind == "flop":
            falling = netlist.clock_inversions(pins["CLK"], select_net) % 2 == 1
            elements.append(("flop", name, falling))
        else:
            elements.append(("latch", name, None))
        net = pins["Q"]


def latency(elements):
    # Times are in clock cycles from a rising edge. scan_in changes 0.625 in,
    # after the falling edge, and scan_out is sampled at 0.875, so that a chain
    # of falling-edge flip-flops ahead of rising-edge ones costs a cycle each.
    # A lockup latch opens half a cycle after the edge of the flip-flop ahead.
    time = 0.625
    for kind, _, falling in elements:
        if kind == "latch":
            time += 0.5
            continue
        phase = 0.5 if falling else 0.0
        time = phase + math.floor(time - phase) + 1
    return math.floor(time - 0.875) + 1


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flip-flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} does not list chains 0 to {CHAINS - 1}")
    return lengths


def cut(text, netlist, chain, output):
    # tie the scan data pin of the middle flip-flop of the chain low
    select_net = netlist.pad_net("test_mode", "p2c")[1]
    elements, _ = trace(netlist, chain, select_net)
    flops = [name for kind, name, _ in elements if kind == "flop"]
    victim = flops[len(flops) // 2]
    net = netlist.pins[victim]["SCD"]
    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\([^;]*?\.SCD\()" + re.escape(net) + r"(\s*\))", re.S)
    edited, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"scan_chains: cannot cut {victim}")
    with open(output, "w") as handle:
        handle.write(edited)
    print(f"scan_chains: chain {chain} cut at {victim} (flip-flop {len(flops) // 2 + 1} of {len(flops)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", help="the flow's scan chain report, whose lengths must agree")
    parser.add_argument("--plusargs", help="file of plusargs for the testbench")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with this chain broken")
    parser.add_argument("--output", help="the broken copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text)

    if arguments.cut is not None:
        if not arguments.output:
            sys.exit("scan_chains: --cut needs --output")
        cut(text, netlist, arguments.cut, arguments.output)
        return

    select_net = netlist.pad_net("test_mode", "p2c")[1]
    expected = read_report(arguments.report) if arguments.report else None
    lines = [f"// written by tests/scan/scan_chains.py from {arguments.netlist}"]
    failed = False
    for chain in range(CHAINS):
        elements, inversions = trace(netlist, chain, select_net)
        flops = [element for element in elements if element[0] == "flop"]
        latches = len(elements) - len(flops)
        falling = sum(1 for element in flops if element[2])
        cycles = latency(elements)
        print(f"chain {chain}: {len(flops)} flip-flops ({falling} on the falling edge), {latches} lockup latches,"
              f" {inversions} inversions, latency {cycles} cycles")
        if expected is not None and expected[chain] != len(flops):
            print(f"scan_chains: chain {chain} has {len(flops)} flip-flops, the report says {expected[chain]}")
            failed = True
        lines.append(f"+chain_flops_{chain}={len(flops)}")
        lines.append(f"+chain_latency_{chain}={cycles}")
        lines.append(f"+chain_invert_{chain}={inversions % 2}")
    if failed:
        sys.exit(1)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
