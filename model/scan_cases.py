"""Testbench runs of the timer scan's cell requests and of commands that the handler refuses."""

from case_writer import Case, ATX, FTX, ARX
from oam_model import RX, TX, SLOT_CYCLES, OAM_CC, OAM_RDI

CASES = {}

C_TICK_WATCH = 0x40

# context settings
CC_SOURCE = 0x01
CC_SINK = 0x02
RDI_GEN = 0x20

# 64 VC connections a direction, spread over the table by a VCI step of 8,
# in ticks of 100 slots, which have room for a cell from each
SCAN_CONNECTIONS = 64
SCAN_TICK_SLOTS = 100
SCAN_VCI = 64
SCAN_VCI_SHIFT = 3
WATCHED_TICKS = 8


def case(function):
    CASES[function.__name__] = function
    return function


def start(run, tick_slots=None):
    """Chip reset released 4 ns after a clock edge, so that the bench knows every tick start exactly."""
    run.reset(20, offset_ps=4000)
    run.wait_cycles("ctl", 1500)
    run.sync()
    if tick_slots is not None:
        run.reg_write(0x02, tick_slots)


def tick_watch(run, port, kind, vpi, first_vci, shift, count, skipped):
    """Every connection of the keys first_vci + (n << shift) must send exactly one cell of the kind in each of
    WATCHED_TICKS ticks, the first of which starts at the tick start after the next skipped ones."""
    assert 0 < count <= 128 and skipped < 8
    run.ctl(C_TICK_WATCH, (skipped << 53) | (WATCHED_TICKS << 48) | (shift << 44) | ((count - 1) << 37) |
            (first_vci << 21) | (vpi << 9) | (kind << 1) | port)


@case
def scan_every_tick():
    """64 VC connections a direction with cc_source and no cells: a CC cell from each in every tick of 100 slots.
    Then 64 receive connections with cc_sink and rdi_gen and no cells: an RDI cell on ftx from each in every tick
    once LOC is declared."""
    run = Case("scan_every_tick", 400000)
    tick = SCAN_TICK_SLOTS * SLOT_CYCLES
    vcis = [SCAN_VCI + (n << SCAN_VCI_SHIFT) for n in range(SCAN_CONNECTIONS)]
    run.built_slack = (2, 2)

    # cells in transfer at the second chip reset are cut
    run.runt_limit = {FTX: 1, ARX: 1}

    # CC cells both ways, from the second tick after each CONN_ADD
    start(run, SCAN_TICK_SLOTS)
    for direction, vpi in ((RX, 12), (TX, 13)):
        for n, vci in enumerate(vcis):
            assert run.conn_add(direction, vpi, vci, settings=CC_SOURCE, tag=n) is not None
    run.drain_commands()
    run.control_waits_for_port(ATX)
    tick_watch(run, ARX, OAM_CC, 12, SCAN_VCI, SCAN_VCI_SHIFT, SCAN_CONNECTIONS, 1)
    tick_watch(run, FTX, OAM_CC, 13, SCAN_VCI, SCAN_VCI_SHIFT, SCAN_CONNECTIONS, 1)
    run.wait_cycles("ctl", (WATCHED_TICKS + 2) * tick + SLOT_CYCLES)
    run.sync()

    # RDI cells on ftx, from the tick after LOC falls due
    start(run, SCAN_TICK_SLOTS)
    for n, vci in enumerate(vcis):
        assert run.conn_add(RX, 14, vci, settings=CC_SINK | RDI_GEN, tag=n) is not None
    run.drain_commands()
    run.control_waits_for_port(ATX)
    tick_watch(run, FTX, OAM_RDI, 14, SCAN_VCI, SCAN_VCI_SHIFT, SCAN_CONNECTIONS, 3)
    run.wait_cycles("ctl", (WATCHED_TICKS + 4) * tick + SLOT_CYCLES)
    run.sync()
    run.end()
    return run
