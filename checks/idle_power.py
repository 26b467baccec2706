#!/usr/bin/env python3
"""Idle standard-cell power against full load, from gate-level activity of the routed netlist."""

import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT = 0.15
MIN_ANNOTATED = 0.95
CORE_PERIOD_NS = 8.573
REPORT_KEYS = ["annotated_pins", "unannotated_pins", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw",
               "pad_mw", "total_mw", "standard_cell_mw"]

# window marks that each testbench run prints
WINDOWS = {"load": ("load_from_ns", "load_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}


class CheckError(Exception):
    pass


def read_window(log_path, kind):
    """Start and end of the measured window, in ns, from a passing run's log."""
    if not os.path.exists(log_path):
        raise CheckError(f"no simulation log {log_path}")
    with open(log_path) as handle:
        lines = [line.strip() for line in handle]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"{log_path}: the testbench run did not pass")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) ([\d.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if not any(line.startswith("power window to") for line in lines):
        raise CheckError(f"{log_path}: the activity dump was not closed at the window's end")
    start_name, end_name = WINDOWS[kind]
    if start_name not in figures or end_name not in figures:
        raise CheckError(f"{log_path}: no {start_name} or {end_name}")
    start, end = figures[start_name], figures[end_name]
    if end <= start:
        raise CheckError(f"{log_path}: empty window {start} to {end} ns")
    return start, end


def measure(options):
    start, end = read_window(options.log, options.kind)
    if not os.path.exists(options.vcd):
        raise CheckError(f"no activity file {options.vcd}")
    os.makedirs(options.out, exist_ok=True)
    report = os.path.join(options.out, f"{options.kind}_power.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, POWER_ODB=options.odb, POWER_SDC=options.sdc, POWER_VCD=options.vcd,
                       POWER_SCOPE=options.scope, POWER_FROM_NS=str(start), POWER_TO_NS=str(end),
                       POWER_REPORT=report)
    log = os.path.join(options.out, f"{options.kind}_power.log")
    with open(log, "w") as handle:
        status = subprocess.run(options.pnr.split() + [options.script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith("Error")]
        reason = errors[-1] if errors else f"exit {status}"
        raise CheckError(f"power analysis of the {options.kind} window failed ({reason}), see {log}")
    print(f"{options.kind}: window {start:.1f} to {end:.1f} ns, report {report}")


def read_report(path):
    if not os.path.exists(path):
        raise CheckError(f"no power report {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("vcd", "corner"):
                values[fields[0]] = fields[1]
            elif fields[0] == "window_ns" and len(fields) == 3:
                values["window_ns"] = (float(fields[1]), float(fields[2]))
            elif fields[0] in REPORT_KEYS and len(fields) == 2:
                values[fields[0]] = float(fields[1])
            else:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
    missing = [key for key in REPORT_KEYS + ["window_ns", "corner"] if key not in values]
    if missing:
        raise CheckError(f"{path}: missing {', '.join(missing)}")
    pins = values["annotated_pins"] + values["unannotated_pins"]
    if pins <= 0 or values["annotated_pins"] / pins < MIN_ANNOTATED:
        raise CheckError(f"{path}: activity on {values['annotated_pins']:.0f} of {pins:.0f} pins")
    parts = values["sequential_mw"] + values["combinational_mw"] + values["clock_mw"]
    if abs(parts - values["standard_cell_mw"]) > 0.01 + 0.001 * parts:
        raise CheckError(f"{path}: standard-cell power {values['standard_cell_mw']} is not the sum of its groups")
    if values["standard_cell_mw"] <= 0.0:
        raise CheckError(f"{path}: no standard-cell power")
    return values


def read_cells(path):
    """Total power of each instance, in mW, from the per-instance power report."""
    if not os.path.exists(path):
        raise CheckError(f"no per-instance power report {path}")
    power = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and re.match(r"-?[\d.]+e[-+]\d+$", fields[3]):
                power[fields[4].replace("\\", "")] = 1000.0 * float(fields[3])
    if not power:
        raise CheckError(f"{path}: no instance read")
    return power


def block_of(name):
    """The block of an instance: two levels below core, the tree's root net for clock buffers."""
    if name.startswith("pad_"):
        return "pads (left out)"
    root = re.match(r"clk(buf|load)_.*_(_\d+_)$", name)
    if root:
        return "clock buffers of net " + root.group(2)
    parts = name.split(".")
    if parts[0] == "core" and len(parts) > 2:
        depth = 3 if parts[1] in ("rx", "tx", "configuration") and len(parts) > 3 else 2
        return ".".join(parts[:depth])
    return "unnamed cells"


def block_table(load_cells, idle_cells, rows):
    load_blocks = collections.Counter()
    idle_blocks = collections.Counter()
    for name, milliwatts in read_cells(load_cells).items():
        load_blocks[block_of(name)] += milliwatts
    for name, milliwatts in read_cells(idle_cells).items():
        idle_blocks[block_of(name)] += milliwatts
    lines = [f"{'block, by idle power':40s} {'full load mW':>13s} {'idle mW':>10s}"]
    for block, milliwatts in idle_blocks.most_common(rows):
        lines.append(f"{block:40s} {load_blocks[block]:13.3f} {milliwatts:10.3f}")
    return lines


def judge(options):
    load = read_report(options.load)
    idle = read_report(options.idle)
    if load["corner"] != idle["corner"]:
        raise CheckError(f"corners differ: {load['corner']} and {idle['corner']}")
    ratio = idle["standard_cell_mw"] / load["standard_cell_mw"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"

    def cycles(values):
        start, end = values["window_ns"]
        return (end - start) / CORE_PERIOD_NS

    rows = [("sequential", "sequential_mw"), ("combinational", "combinational_mw"), ("clock network", "clock_mw"),
            ("standard cells", "standard_cell_mw"), ("macros (left out)", "macro_mw"), ("pads (left out)", "pad_mw"),
            ("total", "total_mw")]
    lines = [f"idle power against full load, corner {load['corner']}",
             f"full load window {load['window_ns'][0]:.1f} to {load['window_ns'][1]:.1f} ns "
             f"({cycles(load):.0f} core cycles), activity {load['vcd']}",
             f"idle window {idle['window_ns'][0]:.1f} to {idle['window_ns'][1]:.1f} ns "
             f"({cycles(idle):.0f} core cycles), activity {idle['vcd']}",
             "",
             f"{'group':20s} {'full load mW':>13s} {'idle mW':>10s}"]
    for label, key in rows:
        lines.append(f"{label:20s} {load[key]:13.3f} {idle[key]:10.3f}")
    lines += [""] + block_table(options.load + ".cells", options.idle + ".cells", 15)
    lines += ["", f"ratio {100.0 * ratio:.2f}% (limit {100.0 * LIMIT:.0f}%) {verdict}"]
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    print(f"CHECK-IDLE-POWER {verdict} idle {idle['standard_cell_mw']:.3f} mW full {load['standard_cell_mw']:.3f} mW "
          f"ratio {100.0 * ratio:.2f}% limit {100.0 * LIMIT:.0f}% idle window {cycles(idle):.0f} cycles "
          f"full window {cycles(load):.0f} cycles corner {load['corner']}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("measure", help="power of one window")
    step.add_argument("--kind", choices=sorted(WINDOWS), required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--vcd", required=True)
    step.add_argument("--odb", required=True)
    step.add_argument("--sdc", required=True)
    step.add_argument("--scope", default="varberga_oam_tb/dut")
    step.add_argument("--pnr", required=True)
    step.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl"))
    step.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="idle against full load")
    verdict.add_argument("--load", required=True)
    verdict.add_argument("--idle", required=True)
    verdict.add_argument("--report")
    options = parser.parse_args()
    try:
        if options.command == "measure":
            measure(options)
            return 0
        return 0 if judge(options) else 1
    except CheckError as error:
        print(f"CHECK-IDLE-POWER FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
