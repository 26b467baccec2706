"""Runs at the cell ports: runts behind idle cells."""

from case_writer import Case, FRX, ATX, user
from oam_model import COUNTER_ADDRESS

PORT_CASES = {}


def case(function):
    PORT_CASES[function.__name__] = function
    return function


def start(run):
    run.reset(20)
    run.wait_cycles("ctl", 1500)
    run.sync()


def counters(port):
    prefix = "RX_" if port == FRX else "TX_"
    return COUNTER_ADDRESS[prefix + "RUNTS"], COUNTER_ADDRESS[prefix + "CELLS_IN"]


def read_and_clear(run, port, tag):
    """RUNTS and CELLS_IN of a port, exactly, then both cleared. Each command waits for the one before, because a
    configuration cell counts in TX_CELLS_IN from its fourth byte."""
    runts, cells_in = counters(port)
    run.drain_commands()
    run.sync()
    run.wait_cycles(ATX, 200)
    run.reg_read(cells_in, tag=tag)
    run.drain_commands()
    run.reg_read(runts, tag=tag + 1)
    run.reg_write(runts, 0, tag=tag + 2)
    run.drain_commands()
    run.reg_write(cells_in, 0, tag=tag + 3)
    run.drain_commands()
    run.sync()


# Runts of these lengths, each followed by this many whole idle cells and a
# user cell. A runt's first byte is nonzero, so every one of them counts.
RUNT_LENGTHS = (1, 2, 3, 4, 31, 52)
IDLE_BEHIND = (0, 1, 2)
RUNT_REPEATS = 8


@case
def runts_idle():
    """Runts of one byte and of other lengths behind zero to two whole idle cells, and a 4-byte runt behind a whole
    idle cell and a cut one, on frx and atx, with RUNTS and CELLS_IN read exactly."""
    run = Case("runts_idle", 200000)
    start(run)
    seed = 0x7100

    def next_seed():
        nonlocal seed
        seed += 1
        return seed

    for port in (FRX, ATX):
        key = (0x80, 0x800) if port == FRX else (0x81, 0x810)
        tag = 0x10 if port == FRX else 0x80

        # a runt of one byte 0x10, two whole idle cells and a user cell, eight times
        for _ in range(RUNT_REPEATS):
            run.truncated(port, user(0x100, 0x0510, next_seed()), 1)
            run.idle_cells(port, 2)
            run.send(port, user(*key, next_seed()))
        read_and_clear(run, port, tag)
        tag += 4

        # each length behind zero to two idle cells, its last byte on either port clock edge
        for length in RUNT_LENGTHS:
            for idle in IDLE_BEHIND:
                for falling in (False, True):
                    run.align(port, falling)
                    run.truncated(port, user(0x100 + length, 0x0520 + idle, next_seed()), length)
                    run.idle_cells(port, idle)
                    run.send(port, user(*key, next_seed()))
            read_and_clear(run, port, tag)
            tag += 4

        # a 4-byte runt, a whole idle cell and an idle cell cut after 32 bytes
        for falling in (False, True):
            for _ in range(4):
                run.align(port, falling)
                run.truncated(port, user(0x140, 0x0530, next_seed()), 4)
                run.idle_cells(port, 1)
                run.truncated(port, user(0, 0, next_seed()), 32)
                run.send(port, user(*key, next_seed()))
        read_and_clear(run, port, tag)
    run.end()
    return run
