#!/usr/bin/env python3
"""Runs the chip testbench with sign-off mutant 21 in one receive port's staging buffer."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.dont_write_bytecode = True

import run_bench

INGRESS = "rtl/port_ingress.sv"
CORE = "rtl/oam_core.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", choices=("frx", "atx"), default="atx")
    parser.add_argument("--pair", type=int, default=3)
    parser.add_argument("--plain", action="store_true", help="the copy without the mutation")
    parser.add_argument("--build", required=True, help="build folder, relative to the checkout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("runs", nargs="*", default=["store_forward"])
    options = parser.parse_args()

    build_folder = os.path.join(ROOT, options.build)
    copies = os.path.join(build_folder, "rtl")
    os.makedirs(copies, exist_ok=True)

    # the mutated ingress under its own name, used by the chosen port only
    ingress_copy = os.path.join(copies, "port_ingress_mutant21.sv")
    command = [sys.executable, os.path.join(HERE, "mutate.py"), os.path.join(ROOT, INGRESS), ingress_copy,
               "--pair", str(options.pair)]
    if options.plain:
        command.append("--plain")
    subprocess.run(command, check=True)

    with open(os.path.join(ROOT, CORE)) as handle:
        core = handle.read()
    instance = f"  port_ingress {options.port}_ingress ("
    if core.count(instance) != 1:
        sys.exit(f"chip_bench: instance {options.port}_ingress not found exactly once in {CORE}")
    core_copy = os.path.join(copies, "oam_core.sv")
    with open(core_copy, "w") as handle:
        handle.write(core.replace(instance, f"  port_ingress_mutant21 {options.port}_ingress ("))

    design = run_bench.load_design()
    if CORE not in design["files"] or INGRESS not in design["files"]:
        sys.exit(f"chip_bench: {CORE} or {INGRESS} is not in the design's file list")
    design["files"] = [core_copy if name == CORE else name for name in design["files"]]
    design["files"].insert(design["files"].index(INGRESS) + 1, ingress_copy)
    run_bench.load_design = lambda: design

    if not run_bench.build(design, build_folder, options.threads, None):
        sys.exit(2)
    known = design["bench"]["plusargs"]
    runs = [plusargs for name in options.runs for plusargs in known if plusargs.split()[0] == f"+test={name}"]
    if len(runs) != len(options.runs):
        sys.exit(f"chip_bench: runs {options.runs} not all found in the design's bench runs")
    passed = run_bench.run_all(build_folder, runs, "8.573", 300.0, [])
    state = "unchanged copy" if options.plain else f"mutation at pair {options.pair}"
    print(f"chip bench, {options.port} ingress, {state}: {'every run passed' if passed else 'a run failed'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
