#!/usr/bin/env python3
"""Find the logic that an ECO changes and map it onto spare cells of the routed layout.

The routed netlist is compared with the synthesis of the changed RTL at every
register, latch, clock gate, macro and pad input. Registers keep their names
through the flow, so the two netlists meet at the outputs of those cells.
Points are compared by random simulation, and points that simulation finds
equal are proved equal with z3. Each changed point gets a patch of one to
three gates built from nets that the layout already has, found by simulation
and proved before it is used. The patches are placed on spare groups chosen by
distance, at most two patches a group, and written as plain router commands.
"""

import argparse
import fnmatch
import math
import random
import re
import sys
from collections import defaultdict

import z3

SEQUENTIAL_MARKS = ("ff (", "ff(", "latch (", "latch(", "statetable", "clock_gating_integrated_cell")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "pad"}
SCAN_PINS = {"SCE", "SCD"}


# liberty

def parse_function(text):
    """A liberty function as a tree: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return tree


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if name in cells:
                continue
            sequential = any(mark in body for mark in SEQUENTIAL_MARKS)
            directions = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                stop = re.search(r"\b(pin|bus)\s*\(", chunk)
                chunk = chunk[:stop.start()] if stop else chunk
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if direction:
                    directions.setdefault(pin.group(2), direction.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function and not sequential:
                    functions[pin.group(2)] = parse_function(function.group(1))
            kind = "comb" if functions and not sequential else ("seq" if sequential else "box")
            cells[name] = {"kind": kind, "directions": directions, "functions": functions}
    return cells


# netlist

def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.path = path
        self.cells = {}
        self.ports_in = []
        for match in re.finditer(r"^\s*input\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\S+)\s*;", text, re.M):
            name = clean(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                self.ports_in += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                self.ports_in.append(name)
        self.aliases = {}
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.aliases[clean(match.group(1))] = clean(match.group(2))
        for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            if master not in library:
                raise SystemExit(f"{path}: cell {master} of {clean(name)} is in no liberty file")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = library[master]["directions"]
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.library[self.cells[name][0]]["kind"]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise SystemExit(f"{self.path}: assign loop at {net}")
        return net

    def points(self):
        """Inputs of sequential cells, macros and pads, by instance and pin."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if self.library[master]["kind"] == "comb":
                continue
            directions = self.library[master]["directions"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if directions.get(base) != "input" or base in CLOCK_PINS or base in SCAN_PINS:
                    continue
                found[f"{name}/{pin}"] = net
        return found


# evaluation: signatures by simulation, expressions for z3

class Evaluator:
    def __init__(self, netlist, boundary, width, held):
        self.netlist = netlist
        self.boundary = boundary
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.values = {}
        self.exprs = {}

    def boundary_key(self, net):
        net = self.netlist.resolve(net)
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports_in:
                return ("key", f"port/{net}")
            return ("key", f"undriven/{net}")
        name, pin = driver
        if self.netlist.kind(name) != "comb":
            return ("key", f"{name}/{pin}")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = self.mask if key[1] else 0
                else:
                    self.values[current] = self.held.get(key[1], self.boundary(key[1]))
                stack.pop()
                continue
            name, pin = self.netlist.drivers[self.netlist.resolve(current)]
            master, pins = self.netlist.cells[name]
            needed = [pins[p] for p in self.inputs_of(master, pin) if pins[p] not in self.values]
            if needed:
                stack.extend(needed)
                continue
            tree = self.netlist.library[master]["functions"][pin]
            self.values[current] = self.simulate(tree, pins)
            stack.pop()
        return self.values[net]

    def inputs_of(self, master, pin):
        names = []

        def walk(node):
            if node[0] == "var":
                names.append(node[1])
            elif node[0] != "const":
                for child in node[1:]:
                    walk(child)
        walk(self.netlist.library[master]["functions"][pin])
        return names

    def simulate(self, node, pins):
        tag = node[0]
        if tag == "var":
            return self.values[pins[node[1]]]
        if tag == "const":
            return self.mask if node[1] else 0
        if tag == "not":
            return self.mask ^ self.simulate(node[1], pins)
        left, right = self.simulate(node[1], pins), self.simulate(node[2], pins)
        return left & right if tag == "and" else left | right if tag == "or" else left ^ right

    def expr(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.exprs:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                if key[0] == "const":
                    self.exprs[current] = z3.BoolVal(bool(key[1]))
                elif key[1] in self.held:
                    self.exprs[current] = z3.BoolVal(bool(self.held[key[1]]))
                else:
                    self.exprs[current] = z3.Bool(key[1])
                stack.pop()
                continue
            name, pin = self.netlist.drivers[self.netlist.resolve(current)]
            master, pins = self.netlist.cells[name]
            needed = [pins[p] for p in self.inputs_of(master, pin) if pins[p] not in self.exprs]
            if needed:
                stack.extend(needed)
                continue
            self.exprs[current] = self.build(self.netlist.library[master]["functions"][pin], pins)
            stack.pop()
        return self.exprs[net]

    def build(self, node, pins):
        tag = node[0]
        if tag == "var":
            return self.exprs[pins[node[1]]]
        if tag == "const":
            return z3.BoolVal(bool(node[1]))
        if tag == "not":
            return z3.Not(self.build(node[1], pins))
        left, right = self.build(node[1], pins), self.build(node[2], pins)
        return z3.And(left, right) if tag == "and" else z3.Or(left, right) if tag == "or" else z3.Xor(left, right)


class Vectors:
    """Random boundary values, one bit a vector, with counterexamples appended."""

    def __init__(self, width, seed):
        self.width = width
        self.random = random.Random(seed)
        self.table = {}
        self.extra = []

    def __call__(self, key):
        if key not in self.table:
            value = self.random.getrandbits(self.width)
            for offset, model_values in enumerate(self.extra):
                if model_values.get(key, self.random.getrandbits(1)):
                    value |= 1 << (self.width + offset)
            self.table[key] = value
        return self.table[key]

    def add(self, model_values):
        """Append one vector; keys that the model leaves free take random values."""
        self.extra.append(model_values)
        bit = 1 << (self.width + len(self.extra) - 1)
        for key in list(self.table):
            value = model_values.get(key, self.random.getrandbits(1))
            if value:
                self.table[key] |= bit

    @property
    def total(self):
        return self.width + len(self.extra)


# comparison

def compare(layout, changed, options, vectors):
    held = {}
    for item in options.hold:
        key, value = item.rsplit("=", 1)
        held[key] = int(value)

    def evaluators():
        width = vectors.total
        return (Evaluator(layout, vectors, width, {k: (((1 << width) - 1) if v else 0) for k, v in held.items()}),
                Evaluator(changed, vectors, width, {k: (((1 << width) - 1) if v else 0) for k, v in held.items()}))

    layout_points = layout.points()
    changed_points = changed.points()
    missing = sorted(set(changed_points) - set(layout_points))
    if missing:
        raise SystemExit(f"points of the changed netlist missing from the layout: {missing[:10]}")
    ignored = [point for point in changed_points if any(fnmatch.fnmatchcase(point, p) for p in options.ignore)]
    points = sorted(set(changed_points) - set(ignored))

    old, new = evaluators()
    differing = [p for p in points if old.value(layout_points[p]) != new.value(changed_points[p])]
    print(f"compare: {len(points)} points, {len(ignored)} ignored, {len(differing)} differ by simulation "
          f"of {vectors.total} vectors")

    # points that simulation finds equal are proved, one solver call a point
    old_z, new_z = Evaluator(layout, vectors, 1, held), Evaluator(changed, vectors, 1, held)
    solver = z3.Solver()
    solver.set("timeout", options.proof_ms)
    proved = 0
    undecided = []
    differing_set = set(differing)
    for point in points:
        if point in differing_set:
            continue
        solver.push()
        solver.add(z3.Xor(old_z.expr(layout_points[point]), new_z.expr(changed_points[point])))
        verdict = solver.check()
        if verdict == z3.unsat:
            proved += 1
        elif verdict == z3.sat:
            differing.append(point)
            differing_set.add(point)
            for model in counterexamples(solver, options.counterexamples):
                vectors.add(model)
        else:
            undecided.append(point)
        solver.pop()
    print(f"compare: {proved} points proved equal, {len(differing)} differ, {len(undecided)} undecided")
    if undecided:
        raise SystemExit(f"undecided points: {undecided[:10]}")
    return sorted(differing), layout_points, changed_points, held


def counterexamples(solver, count):
    """Distinct inputs on which a point differs, each blocked once found."""
    found = []
    solver.push()
    while len(found) < count and solver.check() == z3.sat:
        model = solver.model()
        values = {str(d): z3.is_true(model[d]) for d in model.decls()}
        found.append(values)
        solver.add(z3.Or([z3.Bool(k) != z3.BoolVal(v) for k, v in values.items()]))
    solver.pop()
    return found


# patches

TEMPLATES = ("wire", "or", "and_not", "mux", "or_and", "and_not_and")


def search_patch(group, layout, changed, layout_points, changed_points, vectors, held, options):
    """The first template and nets whose function equals the new one on every vector and by proof.

    Templates that add one net to the old function are searched over every net
    of the layout; a select or a pair of nets only over the old point's cone and
    the layout's nets of the new function's inputs.
    """
    point = group[0]
    old_net = layout_points[point]
    local = candidate_nets(layout, old_net, changed, changed_points[point], options)
    for attempt in range(options.max_rounds):
        width = vectors.total
        mask = (1 << width) - 1
        hold = {k: (mask if v else 0) for k, v in held.items()}
        old = Evaluator(layout, vectors, width, hold)
        new = Evaluator(changed, vectors, width, hold)
        target = new.value(changed_points[point])
        old_value = old.value(old_net)
        for other in group[1:]:
            if new.value(changed_points[other]) != target or layout_points[other] != old_net:
                raise SystemExit(f"points {point} and {other} share a net but not a function")
        difference = target ^ old_value

        signatures = defaultdict(list)
        for net in local:
            signatures[old.value(net)].append(net)
        everywhere = defaultdict(list)
        for net in layout.drivers:
            if not net.startswith("1'"):
                everywhere[old.value(net)].append(net)

        found = None
        if target in everywhere:
            found = ("wire", {"net": everywhere[target]})
        if found is None and old_value & (mask ^ target) == 0:
            # target = old | Y
            for value, nets in everywhere.items():
                if value & difference == difference and value & (mask ^ target) == 0:
                    found = ("or", {"old": [old_net], "Y": nets})
                    break
        if found is None and target & (mask ^ old_value) == 0:
            # target = old & !Y
            for value, nets in everywhere.items():
                if value & difference == difference and value & target == 0:
                    found = ("and_not", {"old": [old_net], "Y": nets})
                    break
        if found is None:
            # target = S ? old : A0, and so !S ? A0 : old
            for select_value, select_nets in signatures.items():
                if select_value & difference:
                    continue
                for other_value, other_nets in signatures.items():
                    if (other_value ^ target) & (mask ^ select_value) == 0:
                        inverted = everywhere.get(mask ^ select_value, [])
                        found = ("mux", {"S": select_nets, "S_n": inverted, "A0": other_nets, "old": [old_net]})
                        break
                if found:
                    break
        if found is None and old_value & (mask ^ target) == 0:
            # target = old | (X & Y)
            covering = [(v, n) for v, n in signatures.items() if v & difference == difference]
            found = pair_search(covering, lambda x, y: (x & y) & (mask ^ target) == 0, "or_and", old_net)
        if found is None and target & (mask ^ old_value) == 0:
            # target = old & !(X & Y)
            covering = [(v, n) for v, n in signatures.items() if v & difference == difference]
            found = pair_search(covering, lambda x, y: (x & y) & target == 0, "and_not_and", old_net)
        if found is None:
            raise SystemExit(f"no patch template fits {point}")

        # prove the patch, or learn counterexamples and search again
        old_z = Evaluator(layout, vectors, 1, held)
        new_z = Evaluator(changed, vectors, 1, held)
        solver = z3.Solver()
        solver.set("timeout", options.proof_ms)
        solver.add(z3.Xor(patch_expr(found, old_z), new_z.expr(changed_points[point])))
        verdict = solver.check()
        if verdict == z3.unsat:
            return found, attempt
        if verdict != z3.sat:
            raise SystemExit(f"proof of the patch for {point} undecided")
        for model in counterexamples(solver, options.counterexamples):
            vectors.add(model)
    raise SystemExit(f"no proved patch for {point} after {options.max_rounds} rounds")


def pair_search(covering, fits, template, old_net):
    for index, (x_value, x_nets) in enumerate(covering):
        for y_value, y_nets in covering[index:]:
            if fits(x_value, y_value):
                return (template, {"X": x_nets, "Y": y_nets, "old": [old_net]})
    return None


def patch_expr(found, evaluator):
    """The patch's function; equivalent nets stand for one another, so the first is taken."""
    template, nets = found
    e = {name: evaluator.expr(choices[0]) for name, choices in nets.items()}
    if template == "wire":
        return e["net"]
    if template == "or":
        return z3.Or(e["old"], e["Y"])
    if template == "and_not":
        return z3.And(e["old"], z3.Not(e["Y"]))
    if template == "mux":
        return z3.If(e["S"], e["old"], e["A0"])
    if template == "or_and":
        return z3.Or(e["old"], z3.And(e["X"], e["Y"]))
    return z3.And(e["old"], z3.Not(z3.And(e["X"], e["Y"])))


def candidate_nets(layout, old_net, changed, new_net, options):
    """Nets of the old point's fan-in cone, and the layout's nets of the new function's inputs."""
    found = []
    seen = set()
    frontier = [(old_net, 0)]
    while frontier:
        net, depth = frontier.pop()
        net = layout.resolve(net)
        if net in seen:
            continue
        seen.add(net)
        found.append(net)
        driver = layout.drivers.get(net)
        if driver is None or depth >= options.cone_depth or layout.kind(driver[0]) != "comb":
            continue
        master, pins = layout.cells[driver[0]]
        frontier += [(n, depth + 1) for p, n in pins.items() if p != driver[1]]

    # inputs of the new function: cells outside the comb logic, found in the layout by name
    stack = [new_net]
    visited = set()
    while stack:
        net = changed.resolve(stack.pop())
        if net in visited:
            continue
        visited.add(net)
        driver = changed.drivers.get(net)
        if driver is None:
            continue
        name, pin = driver
        if changed.kind(name) != "comb":
            layout_cell = layout.cells.get(name)
            if layout_cell and pin in layout_cell[1] and layout_cell[1][pin] not in seen:
                seen.add(layout_cell[1][pin])
                found.append(layout_cell[1][pin])
            continue
        stack += [n for p, n in changed.cells[name][1].items() if p != pin]
    return [net for net in found if not net.startswith("1'")]


# implementations on spare groups: (cell role, pins) with nets named by the
# template, "@name" a new net and "=tie" a pin left on its tie cell

IMPLEMENTATIONS = {
    "wire": [[]],
    "or": [
        [("mux", {"A0": "Y", "A1": "old", "S": "old", "X": "@out"})],
        [("nor", {"A": "old", "B": "Y", "Y": "@out_n"}), ("nand", {"A": "@out_n", "B": "@out_n", "Y": "@out"})],
    ],
    "and_not": [
        [("mux", {"A0": "old", "A1": "=tie", "S": "Y", "X": "@out"})],
        [("nand", {"A": "old", "B": "old", "Y": "@old_n"}), ("nor", {"A": "@old_n", "B": "Y", "Y": "@out"})],
    ],
    # S ? old : A0; the gate forms need old to imply S
    "mux": [
        [("mux", {"A0": "A0", "A1": "old", "S": "S", "X": "@out"})],
        [("mux", {"A0": "old", "A1": "A0", "S": "S_n", "X": "@out"})],
        [("aoi", {"A1": "S_n", "A2": "A0", "B1": "old", "Y": "@out_n"}), ("nand", {"A": "@out_n", "B": "@out_n", "Y": "@out"})],
        [("nor", {"A": "S", "B": "=tie", "Y": "@select_n"}), ("aoi", {"A1": "@select_n", "A2": "A0", "B1": "old", "Y": "@out_n"}),
         ("nand", {"A": "@out_n", "B": "@out_n", "Y": "@out"})],
    ],
    "or_and": [
        [("aoi", {"A1": "X", "A2": "Y", "B1": "old", "Y": "@out_n"}), ("nor", {"A": "@out_n", "B": "@out_n", "Y": "@out"})],
    ],
    "and_not_and": [
        [("nand", {"A": "old", "B": "old", "Y": "@old_n"}), ("aoi", {"A1": "X", "A2": "Y", "B1": "@old_n", "Y": "@out"})],
    ],
}


def implication_holds(found, layout, vectors, held, options):
    """The second mux form needs A1 to imply S, proved here."""
    evaluator = Evaluator(layout, vectors, 1, held)
    solver = z3.Solver()
    solver.set("timeout", options.proof_ms)
    solver.add(z3.And(evaluator.expr(found[1]["old"][0]), z3.Not(evaluator.expr(found[1]["S"][0]))))
    return solver.check() == z3.unsat


def read_def_places(path):
    places = {}
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                masters[name] = match.group(2)
            elif line.startswith("END COMPONENTS"):
                break
    return places, masters


def spare_groups(layout, places, pattern):
    groups = defaultdict(dict)
    for name, (master, pins) in layout.cells.items():
        match = re.fullmatch(pattern, name)
        if match:
            groups[match.group(1)][match.group(2)] = name
    free = {}
    for tag, roles in groups.items():
        free_roles = {}
        for role, name in roles.items():
            master, pins = layout.cells[name]
            directions = layout.library[master]["directions"]
            inputs = [net for pin, net in pins.items() if directions.get(pin) == "input"]
            outputs = [net for pin, net in pins.items() if directions.get(pin) == "output"]
            if all(net.startswith(f"spare_{tag}_low") for net in inputs) and not outputs:
                free_roles[role] = name
        xs = [places[n][0] for n in roles.values()]
        ys = [places[n][1] for n in roles.values()]
        free[tag] = (free_roles, (sum(xs) / len(xs), sum(ys) / len(ys)))
    return free


def net_reach(layout, places, net):
    """Places where a new branch can join a net: its driver and its loads."""
    pins = []
    driver = layout.drivers.get(net)
    if driver:
        pins.append(driver[0])
    pins += [name for name, _ in layout.loads.get(net, [])]
    return [places[name] for name in pins if name in places]


def fanout(layout, net):
    return len(layout.loads.get(net, []))


def distance(point, spots):
    return min(abs(point[0] - x) + abs(point[1] - y) for x, y in spots) if spots else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed rtl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="boundary values held, KEY=0|1")
    parser.add_argument("--ignore", nargs="*", default=[], help="points left out of the comparison")
    parser.add_argument("--spare-pattern", default=r"spare_(x\d+_y\d+)_(mux|nand|nor|aoi|flop)")
    parser.add_argument("--per-group", type=int, default=2)
    parser.add_argument("--max-fanout", type=int, default=8, help="the cells' default_max_fanout")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cone-depth", type=int, default=8)
    parser.add_argument("--whole", action="store_true", help="search every net of the layout, not only the cones")
    parser.add_argument("--max-rounds", type=int, default=200)
    parser.add_argument("--proof-ms", type=int, default=60000)
    parser.add_argument("--counterexamples", type=int, default=64)
    parser.add_argument("--tcl", required=True, help="router commands of the patch")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(options.lib)
    layout = Netlist(options.layout, library)
    changed = Netlist(options.changed, library)
    print(f"read {len(layout.cells)} layout cells, {len(changed.cells)} changed cells")
    vectors = Vectors(options.width, options.seed)
    differing, layout_points, changed_points, held = compare(layout, changed, options, vectors)
    if not differing:
        raise SystemExit("the netlists are equal: nothing to patch")

    # one patch for points on one net with one new function
    by_net = defaultdict(list)
    for point in differing:
        by_net[layout_points[point]].append(point)
    patches = []
    for old_net, group in sorted(by_net.items(), key=lambda item: item[1][0]):
        found, rounds = search_patch(group, layout, changed, layout_points, changed_points, vectors, held, options)
        patches.append({"points": group, "old": old_net, "template": found[0], "nets": found[1], "rounds": rounds})
        shown = {k: v[0] + (f" (+{len(v) - 1} equal)" if len(v) > 1 else "") for k, v in found[1].items()}
        print(f"patch {group[0]} ({len(group)} points): {found[0]} {shown}, {rounds} counterexample rounds")

    # spare choice by distance, at most per_group patches in one group; of
    # nets that are equal, the one nearest the group is tapped
    places, masters = read_def_places(options.def_file)
    groups = spare_groups(layout, places, options.spare_pattern)
    used = defaultdict(int)
    added = defaultdict(int)
    plan = []
    for patch in patches:
        sinks = [places[name] for name, _ in (point.rsplit("/", 1) for point in patch["points"])]
        options_here = IMPLEMENTATIONS[patch["template"]]
        if patch["template"] == "mux" and not implication_holds((patch["template"], patch["nets"]), layout, vectors,
                                                                 held, options):
            options_here = options_here[:2]
        best = None
        for tag, (roles, centre) in groups.items():
            if used[tag] >= options.per_group:
                continue
            for cells in options_here:
                if not cells or any(role not in roles for role, _ in cells):
                    continue
                chosen = {}
                length = sum(abs(centre[0] - x) + abs(centre[1] - y) for x, y in sinks)
                pins_on = defaultdict(int)
                for _, pins in cells:
                    for name in pins.values():
                        pins_on[name] += 1
                for name in {n for _, pins in cells for n in pins.values() if n[0] not in "@="}:
                    fitting = [net for net in patch["nets"].get(name, [])
                               if fanout(layout, net) + added[net] + pins_on[name] <= options.max_fanout]
                    if not fitting:
                        length = None
                        break
                    reach, net = min((distance(centre, net_reach(layout, places, net)), net) for net in fitting)
                    chosen[name] = net
                    length += reach
                if length is None:
                    continue
                cost = (length, len(cells))
                if best is None or cost < best[0]:
                    best = (cost, tag, cells, chosen)
        if best is None:
            raise SystemExit(f"no free spare group for {patch['points'][0]}")
        (length, _), tag, cells, chosen = best
        for _, pins in cells:
            for name in pins.values():
                if name in chosen:
                    added[chosen[name]] += 1
        roles = groups[tag][0]
        for role, _ in cells:
            del roles[role]
        used[tag] += 1
        plan.append((patch, tag, cells, length, chosen))

    write_plan(options, layout, plan, groups, places)


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_plan(options, layout, plan, groups, places):
    lines = []
    report = []
    touched = []
    for index, (patch, tag, cells, length, chosen) in enumerate(plan):
        base = f"eco_{tag}_{index}"
        first = patch["points"][0].rsplit("/", 1)[0]
        lines.append(f"# {first}, {len(patch['points'])} points: {patch['template']} on spare group {tag}")
        spares = " ".join(f"spare_{tag}_{role}" for role, _ in cells)
        if cells:
            lines.append(f"unset_dont_touch [get_cells {{{spares}}}]")
        new_nets = sorted({n for _, pins in cells for n in pins.values() if n.startswith("@")})
        for net in new_nets:
            lines.append(f"make_net {base}_{net[1:]}")
            touched.append(f"{base}_{net[1:]}")
        for role, pins in cells:
            cell = f"spare_{tag}_{role}"
            master, current = layout.cells[cell]
            for pin in sorted(pins):
                net = pins[pin]
                if net == "=tie":
                    continue
                net = f"{base}_{net[1:]}" if net.startswith("@") else chosen[net]
                if pin in current:
                    lines.append(f"disconnect_pin {{{odb_name(current[pin])}}} {cell}/{pin}")
                    touched.append(current[pin])
                lines.append(f"connect_pin {{{odb_name(net)}}} {cell}/{pin}")
                touched.append(net)
        for point in patch["points"]:
            instance, pin = point.rsplit("/", 1)
            lines.append(f"disconnect_pin {{{odb_name(patch['old'])}}} {{{instance}/{pin}}}")
            lines.append(f"connect_pin {{{base}_out}} {{{instance}/{pin}}}")
            touched.append(patch["old"])
        if cells:
            lines.append(f"set_dont_touch [get_cells {{{spares}}}]")
        lines.append("")
        report.append(f"{tag}\t{','.join(role for role, _ in cells)}\t{patch['template']}\t{length:.1f}\t"
                      f"{' '.join(patch['points'])}\t{' '.join(f'{k}={v}' for k, v in sorted(chosen.items()))}")
    unique = sorted(set(touched))
    lines.append("# nets whose pins changed, routed again")
    lines.append("set eco_nets {")
    lines += [f"  {{{odb_name(net)}}}" for net in unique]
    lines.append("}")
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.report, "w") as handle:
        handle.write("group\tcells\ttemplate\test_wire_um\tpoints\tnets\n")
        handle.write("\n".join(report) + "\n")
    print(f"wrote {options.tcl} and {options.report}: {len(plan)} patches on "
          f"{len({tag for _, tag, _, _, _ in plan})} spare groups")


if __name__ == "__main__":
    main()
