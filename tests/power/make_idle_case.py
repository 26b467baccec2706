#!/usr/bin/env python3
"""Writes the idle-power run: every connection provisioned, idle cells only, the production tick."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import case_writer
from case_writer import Case, FRX, ATX, C_MARK, MARK_IDLE_FROM, MARK_IDLE_TO
from make_cases import start, WORKLOAD_CONNECTIONS, PM_SINK, PM_SOURCE
from oam_model import RX, TX, SLOT_CYCLES, header_word

PRODUCTION_TICK_SLOTS = 1458
TICK_CYCLES = PRODUCTION_TICK_SLOTS * SLOT_CYCLES
WINDOW_TICKS = 2
SETTLE_CYCLES = 20000


def idle_production():
    run = Case("idle_production", 800000)
    start(run)
    run.reg_write(0x02, PRODUCTION_TICK_SLOTS)
    run.reg_read(0x02)

    # the full-load run's connections, left dark
    for n in range(WORKLOAD_CONNECTIONS):
        assert run.conn_add(RX, 1, 32 + n, pm=PM_SINK, tag=n & 0xFF) is not None
        assert run.conn_add(TX, 2, 32 + n, pm=PM_SOURCE, tag=n & 0xFF) is not None
    run.drain_commands()
    run.sync()

    # idle cells on both receive ports past the end of the window
    idle_key = run.add_keys(FRX, [0])
    run.add_keys(ATX, [0])
    cells = (SETTLE_CYCLES + WINDOW_TICKS * TICK_CYCLES) * 2 // (2 * SLOT_CYCLES - 1) + 200
    run.burst(FRX, idle_key, 1, cells, 0xE000)
    run.burst(ATX, idle_key, 1, cells, 0xF000)
    run.wait_cycles("ctl", SETTLE_CYCLES)
    run.ctl(C_MARK, MARK_IDLE_FROM)
    run.wait_cycles("ctl", WINDOW_TICKS * TICK_CYCLES)
    run.ctl(C_MARK, MARK_IDLE_TO)
    run.sync()
    run.end()
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "..", "cases"))
    options = parser.parse_args()
    case_writer.GENERATOR = "tests/power/make_idle_case.py"
    run = idle_production()
    cycles = run.write(options.out)
    print(f"{run.name}: about {cycles / 1000:.0f} k core cycles, window {WINDOW_TICKS} ticks of {TICK_CYCLES} cycles")


if __name__ == "__main__":
    main()
