"""Runs at the cell ports: runts behind idle cells and transmit-port resets at each phase of the forwarded clock."""

from case_writer import Case, FRX, ATX, FTX, ARX, C_SET_READY, user
from oam_model import COUNTER_ADDRESS, header_word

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
    """Runts of one byte and of other lengths behind zero to two whole idle cells, two one-byte runts in a row, and a
    4-byte runt behind a whole idle cell and a cut one, on frx and atx, with RUNTS and CELLS_IN read exactly."""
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

        # two one-byte runts in a row
        for idle in IDLE_BEHIND:
            for falling in (False, True):
                run.align(port, falling)
                run.truncated(port, user(0x100, 0x0540, next_seed()), 1)
                run.truncated(port, user(0x100, 0x0541, next_seed()), 1)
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


def hold_ready(run, port, value):
    run.ctl(C_SET_READY, (port << 8) | value)


def lossy_burst(run, port, base, count, seed):
    run.droppable = True
    run.burst(port, base, 1, count, seed)
    run.droppable = False


# Each step moves the command half a core cycle and one byte time later
# against the forwarded clock, so six steps put the reset at every phase of
# it, whichever atx_clk edge follows a wait.
RESET_STEPS = 6
RESET_SHIFT_PS = 4287


@case
def egress_reset_phase():
    """PORT_RESET of ftx and of arx while a cell leaves, swept over every phase of the forwarded clock."""
    run = Case("egress_reset_phase", 200000)
    start(run)
    run.runt_limit = {FTX: RESET_STEPS, ARX: RESET_STEPS}
    rx_key = run.add_keys(FRX, [header_word(82, 820)])
    tx_key = run.add_keys(ATX, [header_word(83, 830)])
    seed = 0x720000

    # ftx: three cells held back by ftx_ready and released ahead of the command, so the reset cuts the second
    for step in range(RESET_STEPS):
        seed += 0x100
        run.phase(ATX, RESET_SHIFT_PS)
        run.control_waits_for_port(ATX)
        hold_ready(run, 0, 0)
        run.port_waits_for_control(ATX)
        run.burst(ATX, tx_key, 1, 1, seed)
        lossy_burst(run, ATX, tx_key, 2, seed + 0x10)
        run.control_waits_for_port(ATX)
        hold_ready(run, 0, 1)
        run.port_waits_for_control(ATX)
        run.idle_bytes(ATX, 30 + step)
        run.command([0x09, 0x20 + step, 0x02])
        lossy_burst(run, ATX, tx_key, 1, seed + 0x20)
        run.drain_commands()
        run.burst(ATX, tx_key, 1, 2, seed + 0x30)
        run.sync()

    # arx: back-to-back frx cells, the command in their middle
    for step in range(RESET_STEPS):
        seed += 0x100
        run.phase(ATX, RESET_SHIFT_PS)
        run.burst(FRX, rx_key, 1, 2, seed)
        run.port_waits_for_port(ATX, FRX)
        lossy_burst(run, FRX, rx_key, 6, seed + 0x10)
        run.idle_bytes(ATX, 53 + step)
        run.command([0x09, 0x30 + step, 0x08])
        run.drain_commands()
        run.port_waits_for_port(FRX, ATX)
        run.burst(FRX, rx_key, 1, 2, seed + 0x20)
        run.sync()
    run.reg_read(0x03, tag=0x40)
    run.drain_commands()
    run.end()
    return run
