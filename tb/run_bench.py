#!/usr/bin/env python3
"""Builds the top-level testbench in Verilator and runs every bench run."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"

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

PACKAGE = "rtl/oam_pkg.sv"


def load_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def staged_package(build, stage_bytes):
    """A copy of the sizing package under the build folder with STAGE_BYTES replaced."""
    with open(os.path.join(ROOT, PACKAGE)) as handle:
        text = handle.read()
    text, count = re.subn(r"(parameter\s+int\s+STAGE_BYTES\s*=\s*)\d+", rf"\g<1>{stage_bytes}", text)
    if count != 1:
        sys.exit(f"STAGE_BYTES found {count} times in {PACKAGE}, expected once")
    folder = os.path.join(build, "package")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(PACKAGE))
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build(design, build_folder, threads, stage_bytes):
    os.makedirs(build_folder, exist_ok=True)
    files = list(design["files"])
    if stage_bytes is not None:
        files = [staged_package(build_folder, stage_bytes) if name == PACKAGE else name for name in files]
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", bench["top"], "--assert",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-Wno-ASSIGNIN",
               "-Mdir", os.path.join(build_folder, "obj"), "-o", "bench"]
    command += KIT_MODELS + files + bench["files"]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(build_folder, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-6000:])
        print(f"bench build failed, see {os.path.relpath(build_folder, ROOT)}/build.log")
        return False
    print(f"bench built in {time.time() - started:.0f} s" +
          (f" with STAGE_BYTES {stage_bytes}" if stage_bytes is not None else ""))
    return True


def run_all(build_folder, runs, period_ns, timeout, extra):
    failed = 0
    total = 0.0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [os.path.join(build_folder, "obj", "bench")] + plusargs.split() + extra + [f"+period_ns={period_ns}"]
        started = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + "\nrun timed out\n"
        seconds = time.time() - started
        total += seconds
        with open(os.path.join(build_folder, name + ".log"), "w") as handle:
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
    parser.add_argument("runs", nargs="*", help="run names (workload, idle, ...); default every run of design.json")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default="8.573")
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--stage-bytes", type=int, help="build with STAGE_BYTES set to this even depth")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="start every register and memory of the design at random values from this seed")
    parser.add_argument("--build", default=os.environ.get("BENCH_BUILD", "build/bench"),
                        help="build folder, relative to the checkout (default build/bench or $BENCH_BUILD)")
    options = parser.parse_args()
    if options.stage_bytes is not None and (options.stage_bytes % 2 or not 28 <= options.stage_bytes <= 106):
        sys.exit("STAGE_BYTES must be even and within 28 to 106")

    design = load_design()
    known = design["bench"]["plusargs"]
    runs = []
    for name in options.runs:
        matches = [plusargs for plusargs in known if plusargs.split()[0] == f"+test={name}"]
        runs += matches or [f"+test={name}"]
    runs = runs or known
    extra = []
    if options.random_start is not None:
        runs = [" ".join(word for word in plusargs.split() if not word.startswith("+verilator+"))
                for plusargs in runs]
        extra = ["+verilator+rand+reset+2", f"+verilator+seed+{options.random_start}"]

    build_folder = os.path.join(ROOT, options.build)
    if not options.no_build and not build(design, build_folder, options.threads, options.stage_bytes):
        sys.exit(1)
    sys.exit(0 if run_all(build_folder, runs, options.period_ns, options.timeout, extra) else 1)


if __name__ == "__main__":
    main()
