#!/usr/bin/env python3
"""Builds the top-level testbench in Verilator and runs every bench run."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.join(ROOT, "build", "bench")
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"

RUNS = [
    "+test=workload",
    "+test=idle",
    "+test=reset_mid",
    "+test=reset_min",
    "+test=reset_together",
    "+test=vp_vc",
    "+test=fpm_order",
    "+test=backpressure",
    "+test=commands",
    "+test=oam_flows",
    "+test=fibre_cut",
]

KIT_MODELS = [
    KIT + "/sg13g2_io/verilog/sg13g2_io.v",
    KIT + "/sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT + "/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
]

BENCH = ["tb/oam_tb_cells.sv", "tb/varberga_oam_tb.sv"]


def design_files():
    """The design's file list from design.json where it exists, else the RTL folder with packages first."""
    for name in ("design.json", "designs/varberga_oam.json"):
        path = os.path.join(ROOT, name)
        if os.path.exists(path):
            with open(path) as handle:
                design = json.load(handle)
            return list(design["files"])
    files = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    packages = [f for f in files if f.endswith("_pkg.sv")]
    packages.sort(key=lambda f: 0 if f.endswith("oam_pkg.sv") else 1)
    return [os.path.relpath(f, ROOT) for f in packages + [f for f in files if f not in packages]]


def build(threads):
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "varberga_oam_tb",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN", "-Mdir", os.path.join(BUILD, "obj"),
               "-o", "bench"]
    command += KIT_MODELS + design_files() + BENCH
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-6000:])
        print(f"bench build failed, see {os.path.relpath(BUILD, ROOT)}/build.log")
        return False
    print(f"bench built in {time.time() - started:.0f} s")
    return True


def run_all(runs, period_ns, timeout):
    failed = 0
    total = 0.0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [os.path.join(BUILD, "obj", "bench")] + plusargs.split() + [f"+period_ns={period_ns}"]
        started = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + "\nrun timed out\n"
        seconds = time.time() - started
        total += seconds
        with open(os.path.join(BUILD, name + ".log"), "w") as handle:
            handle.write(output)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        verdict = "BENCH PASS" if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output \
            and "%Error" not in output else "FAIL"
        if verdict != "BENCH PASS":
            failed += 1
        figures = [line for line in lines if line.startswith("FIGURE")]
        print(f"{name:28s} {seconds:6.1f} s  {verdict}  {'  '.join(figures)}")
        if verdict != "BENCH PASS":
            for line in [line for line in lines if line.startswith("ERROR")][:5]:
                print("    " + line)
    print(f"{len(runs) - failed} passed, {failed} failed ({total:.1f} s of simulation)")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="run names (workload, idle, ...); default all")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default="8.573")
    parser.add_argument("--timeout", type=float, default=300.0)
    options = parser.parse_args()
    runs = [run for run in RUNS if not options.runs or run.split("=")[1] in options.runs]
    if not options.no_build and not build(options.threads):
        sys.exit(1)
    sys.exit(0 if run_all(runs, options.period_ns, options.timeout) else 1)


if __name__ == "__main__":
    main()
