"""Runs at the cell ports: runts behind idle cells, transmit-port resets at each phase of the forwarded clock,
table writes behind a paused or cut receive cell, and table writes let past a stopped one."""

from case_writer import Case, FRX, ATX, FTX, ARX, C_RESPONSE_LIMIT, C_SET_READY, MASK_CTX_TICKS, oam, user
from oam_model import RX, TX, SLOT_CYCLES, COUNTER_ADDRESS, OAM_CC, header_word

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


# A response on an otherwise idle chip leaves arx within two slots of the
# command's last byte.
IDLE_RESPONSE_CYCLES = 2 * SLOT_CYCLES - 1

# A receive cell that has stopped within 20 bytes of its end holds each
# lookup or context write for at most 80 core cycles. CTX_SET and LOOPBACK
# write a context entry, CONN_ADD and CONN_DEL a context and a lookup entry.
PAUSE_HOLD_CYCLES = 80
TABLE_WRITES = {"CTX_SET": 1, "LOOPBACK": 1, "CONN_ADD": 2, "CONN_DEL": 2}

# A receive cell stops after 40 bytes, within 20 bytes of its end, and the
# command follows 100 cycles later, or starts with the cell so that its
# writes meet the whole hold. The link wakes up 4,000 cycles later, far
# beyond the bound, so a late answer shows as late.
PAUSE_BYTES = 40
COMMAND_DELAY_CYCLES = 100
PAUSE_CYCLES = 4000

LB_END = 0x10
EVENTS = 0x40


@case
def paused_cell():
    """Table writes behind a receive cell paused within 20 bytes of its end, or cut there and followed by idle
    cells, and behind a cut transmit cell: each command is answered in time and the commands behind it run."""
    run = Case("paused_cell", 300000)
    start(run)
    rx_cell = (90, 900)
    tx_cell = (91, 910)
    held = {RX: run.conn_add(RX, *rx_cell, settings=EVENTS), TX: run.conn_add(TX, *tx_cell, settings=EVENTS)}
    doomed = {RX: [run.conn_add(RX, 92, 920 + n) for n in range(3)],
              TX: [run.conn_add(TX, 93, 930 + n) for n in range(2)]}
    run.drain_commands()
    run.sync()
    seed = 0x730000
    tag = 0x10

    def table_write(direction, kind, variant):
        nonlocal tag
        tag += 1
        if kind == "CTX_SET":
            run.conn_command(0x07, direction, held[direction], [(EVENTS | LB_END, LB_END)[variant % 2]], tag=tag,
                             wait=False, timed=True)
        elif kind == "LOOPBACK":
            run.conn_command(0x08, direction, held[direction], [0x5A, tag], tag=tag, wait=False, timed=True)
        elif kind == "CONN_ADD":
            run.conn_add(direction, 94 + direction, 940 + variant, tag=tag, wait=False, timed=True)
        else:
            run.conn_command(0x04, direction, doomed[direction][variant], tag=tag, wait=False, timed=True)

    def behind():
        nonlocal tag
        tag += 1
        run.reg_read(0x00, tag=tag, wait=False, timed=True)

    kinds = ("CTX_SET", "LOOPBACK", "CONN_ADD", "CONN_DEL")

    # frx: bytes 0 to 39 of a user cell, then nothing, or three whole idle cells and then nothing
    for variant, (cut, early) in enumerate(((False, False), (True, False), (False, True))):
        for number, kind in enumerate(kinds):
            run.ctl(C_RESPONSE_LIMIT, IDLE_RESPONSE_CYCLES + (0 if cut else TABLE_WRITES[kind] * PAUSE_HOLD_CYCLES))
            seed += 0x10
            if early:
                run.port_waits_for_port(ATX, FRX)
            run.truncated(FRX, user(*rx_cell, seed), PAUSE_BYTES)
            if cut:
                run.idle_cells(FRX, 3)
            if not early:
                run.port_waits_for_port(ATX, FRX)
                run.wait_cycles(ATX, COMMAND_DELAY_CYCLES)
            table_write(RX, kind, variant)
            behind()
            run.wait_cycles(FRX, PAUSE_CYCLES)
            run.send(FRX, user(*rx_cell, seed + 1))
            run.drain_commands()
            run.sync()
            run.conn_command(0x05, RX, held[RX], tag=0xD0 + number + 4 * variant, mask=MASK_CTX_TICKS)
            run.drain_commands()
            run.sync()

    # atx: the command's own soc ends the cell, with or without idle cells in between
    run.ctl(C_RESPONSE_LIMIT, IDLE_RESPONSE_CYCLES)
    for cut in (False, True):
        for number, kind in enumerate(kinds):
            seed += 0x10
            run.truncated(ATX, user(*tx_cell, seed), PAUSE_BYTES)
            if cut:
                run.idle_cells(ATX, 3)
            run.wait_cycles(ATX, COMMAND_DELAY_CYCLES)
            table_write(TX, kind, int(cut))
            behind()
            run.drain_commands()
            run.send(ATX, user(*tx_cell, seed + 1))
            run.conn_command(0x05, TX, held[TX], tag=0xF0 + number + 4 * int(cut), mask=MASK_CTX_TICKS)
            run.drain_commands()
            run.sync()

    run.reg_read(COUNTER_ADDRESS["RX_RUNTS"], tag=0x70)
    run.reg_read(COUNTER_ADDRESS["TX_RUNTS"], tag=0x71)
    run.drain_commands()
    run.end()
    return run


# A write let past a stopped cell keeps that cell's tail back for 16 cycles,
# so its decision can come a few cycles late while the next cell is already
# being staged behind it. The write passes 19 to 26 cycles after the
# command's last byte. The rest of a cell that stopped one or two bytes short
# of its end is therefore sent at every cycle around that time, and at every
# tenth cycle from 0 to 49 otherwise.
STOP_BYTES = range(49, 53)
PHASE_STEP_PS = 1608


def rest_delays(stop, group):
    delays = set(range(group % 10, 50, 10))
    if stop >= 51:
        delays |= set(range(15, 25))
    return sorted(delays)


@case
def released_write():
    """Table writes let past a receive cell stopped after 49 to 52 bytes, with the rest of the cell sent 0 to 49
    cycles after the command and a cell back to back behind it, for user and OAM cells, both pair alignments and
    several port clock phases."""
    run = Case("released_write", 200000)
    start(run)
    vpi, vci = 96, 960
    held = run.conn_add(RX, vpi, vci, settings=LB_END)
    run.drain_commands()
    run.sync()

    # frx 20 ppm fast, as in the worst case of the staging floor
    run.set_ppm(FRX, 20)
    seed = 0x740000
    tag = 0x10
    spare = 0
    added = None
    step = 0
    kinds = ("CTX_SET", "LOOPBACK", "CONN_ADD", "CONN_DEL")

    def table_write(kind):
        nonlocal tag, spare, added
        tag = (tag + 1) & 0xFF
        if kind == "CTX_SET":
            run.conn_command(0x07, RX, held, [(EVENTS | LB_END, LB_END)[tag % 2]], tag=tag, wait=False, timed=True)
        elif kind == "LOOPBACK":
            run.conn_command(0x08, RX, held, [0x5B, tag], tag=tag, wait=False, timed=True)
        elif kind == "CONN_ADD":
            spare += 1
            added = run.conn_add(RX, 97, 970 + spare, tag=tag, wait=False, timed=True)
        else:
            run.conn_command(0x04, RX, added, tag=tag, wait=False, timed=True)

    group = 0
    for shift in (False, True):

        # one more whole cell moves every later cell by one byte against the pairs
        if shift:
            seed += 1
            run.send(FRX, user(vpi, vci, seed))
            run.sync()

        for oam_cell in (False, True):
            for stop in STOP_BYTES:
                run.phase(FRX, PHASE_STEP_PS)
                for delay in rest_delays(stop, group):
                    kind = kinds[step % len(kinds)]
                    step += 1
                    seed += 2
                    cell = oam(vpi, vci, 5, OAM_CC) if oam_cell else user(vpi, vci, seed)

                    # the previous response has left, so the new limit is in force for this command alone
                    run.control_waits_for_port(ATX)
                    run.ctl(C_RESPONSE_LIMIT, IDLE_RESPONSE_CYCLES + TABLE_WRITES[kind] * PAUSE_HOLD_CYCLES)

                    run.stopped(FRX, cell, stop)
                    run.port_waits_for_port(ATX, FRX)
                    table_write(kind)
                    run.port_waits_for_port(FRX, ATX)
                    run.wait_cycles(FRX, delay)
                    run.resumed(FRX, cell, stop)
                    run.send(FRX, user(vpi, vci, seed + 1))
                    run.drain_commands()
                group += 1
        run.sync()
    run.set_ppm(FRX, 0)

    run.conn_command(0x05, RX, held, tag=0xF0, mask=MASK_CTX_TICKS)
    run.reg_read(COUNTER_ADDRESS["RX_RUNTS"], tag=0xF1)
    run.drain_commands()
    run.end()
    return run
