"""Testbench runs of the timer scan's cell requests and of commands that the handler refuses."""

from case_writer import (Case, FRX, ATX, FTX, ARX, C_RESPONSE_LIMIT, C_SET_READY, C_FPM_MONITOR, MASK_CTX_TICKS,
                         oam, user)
from oam_model import (RX, TX, SLOT_CYCLES, COUNTER_ADDRESS, OAM_CC, OAM_RDI, OAM_LB, OAM_FPM, bip16, header_word,
                       oam_cell, set_index, user_payload)

CASES = {}

C_TICK_WATCH = 0x40
C_CELL_DEADLINE = 0x41

# context settings
CC_SOURCE = 0x01
CC_SINK = 0x02
E2E_END = 0x08
RDI_GEN = 0x20
EVENTS = 0x40

# bank 0 settings
PM_SOURCE = 0x4
PM_SINK = 0x8

# 64 VC connections a direction, spread over the table by a VCI step of 8,
# in ticks of 100 slots, which have room for a cell from each
SCAN_CONNECTIONS = 64
SCAN_TICK_SLOTS = 100
SCAN_VCI = 64
SCAN_VCI_SHIFT = 3
WATCHED_TICKS = 8

# 40 connections a direction whose cells must leave on the free port, behind
# blocking connections whose requests wait at the held port; keys with VPI
# and VCI below 0x80 take lower table entries than VCI 0x80 up, so the scan
# meets the blocking connections first
HELD_PORT_CONNECTIONS = 40
HELD_PORT_BLOCKING = 3
HELD_PORT_VCI = 0x80
HELD_PORT_BLOCKING_VCI = 0x20
HELD_PORT_EVENT_VCI = 0x30
HELD_PORT_SKIPPED = 6
HELD_PORT_DRAIN_SLOTS = 16
HELD_PORT_EVENT_TICKS = 4

# Both directions' watched cells meet the free port's builder, 80 a tick, and
# the scan serves every request only up to TICK_SLOTS - 24 of them, so the
# tick is 110 slots (86 allowed).
HELD_PORT_TICK_SLOTS = 110

# With arx held, the egress buffer keeps one event cell at 64 staged bytes,
# the receive builder a second and the response queue a third, which takes an
# event only when empty. A fourth event of one direction fills that
# direction's event register. Six event connections a direction keep both
# registers full whichever direction's events come first.
HELD_PORT_EVENTS = 6

# A LOOPBACK whose cell meets a full request register waits about two slots
# for it to empty. Its response then leaves within the limit of a loaded chip
# (one slot above the 159 cycles of an idle one).
LOOPBACK_WAIT_CYCLES = 160
LOOPBACK_LIMIT_CYCLES = LOOPBACK_WAIT_CYCLES + 238
HELD_TICK_SLOTS = 24
HELD_TICKS = 7
HELD_FEED_CELLS = 3

# upstream blocks of 200 cells against the chip's own blocks of 128
UPSTREAM_CELLS = 600
UPSTREAM_BLOCK = 200
UPSTREAM_MCSN = 168
UPSTREAM_TUC = 54153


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


def hold_ready(run, port, value):
    run.ctl(C_SET_READY, (port << 8) | value)


def tick_watch(run, port, kind, vpi, first_vci, shift, count, skipped, ticks=WATCHED_TICKS):
    """Every connection of the keys first_vci + (n << shift) must send exactly one cell of the kind in each of
    ticks ticks, the first of which starts at the tick start after the next skipped ones."""
    assert 0 < count <= 128 and skipped < 8 and 0 < ticks < 32
    run.ctl(C_TICK_WATCH, (skipped << 53) | (ticks << 48) | (shift << 44) | ((count - 1) << 37) |
            (first_vci << 21) | (vpi << 9) | (kind << 1) | port)


def cell_deadline(run, port, kind, vpi, vci, cycles):
    run.ctl(C_CELL_DEADLINE, (cycles << 37) | (vci << 21) | (vpi << 9) | (kind << 1) | port)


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


def held_loopbacks(run, direction, vpi):
    """Six connections of a direction get CC cells and then none, while the egress port of the other direction is
    held behind a full egress. LOOPBACK A fills the request register of the other builder, LOOPBACK B one tick
    later meets it full, and a LOOPBACK of a connection of the other direction goes out on the free port."""
    other = 1 - direction
    tick = HELD_TICK_SLOTS * SLOT_CYCLES
    cell_port = FRX if direction == RX else ATX
    feed_port = ATX if direction == RX else FRX
    held_port = FTX if direction == RX else ARX
    free_port = ARX if direction == RX else FTX

    # commands behind the held port are answered on arx only while that port is free
    answer = {"timed": True} if direction == RX else {"wait": False}
    keys = [(vpi, 0x100 + n) for n in range(6)]
    conns = [run.conn_add(direction, *key, settings=CC_SINK | EVENTS, tag=n) for n, key in enumerate(keys)]
    probe_key = (vpi + 1, 0x180)
    probe = run.conn_add(other, *probe_key, tag=0x06)
    run.drain_commands()
    run.sync()
    run.ctl(C_RESPONSE_LIMIT, LOOPBACK_LIMIT_CYCLES)

    # the held port takes one cell and the FIFO holds the rest
    hold_ready(run, held_port, 0)
    run.port_waits_for_control(feed_port)
    for n in range(HELD_FEED_CELLS):
        run.send(feed_port, user(vpi + 2, 0x200 + n, 0x5600 + n))
    run.idle_bytes(feed_port, 2 * 53)
    run.port_waits_for_port(ATX, feed_port)

    run.conn_command(0x08, direction, conns[0], [0x56, 0x00], tag=0x60, **answer)
    run.port_waits_for_port(cell_port, ATX)
    for key in keys:
        run.send(cell_port, oam(*key, 5, OAM_CC))
    run.port_waits_for_port(ATX, cell_port)
    run.wait_cycles(ATX, tick)

    run.flush(run.time[ATX])
    run.chip.cross_full[direction] = True
    run.conn_command(0x08, direction, conns[1], [0x56, 0x01], tag=0x61, **answer)
    if direction == RX:
        run.reg_read(0x00, tag=0x62, timed=True, wait=False)
        run.conn_command(0x08, other, probe, [0x56, 0x02], tag=0x63, timed=True, wait=False)
    else:
        run.conn_command(0x08, other, probe, [0x56, 0x02], tag=0x63, wait=False, droppable=True)
    run.control_waits_for_port(ATX)
    cell_deadline(run, free_port, OAM_LB, *probe_key, LOOPBACK_LIMIT_CYCLES)
    run.port_waits_for_port(cell_port, ATX)
    for key in keys:
        run.send(cell_port, oam(*key, 5, OAM_CC))

    # LOC falls due three ticks after the last CC cell, while the port is still held
    if direction == RX:
        run.wait_cycles(ATX, 5 * tick)
        for n, conn in enumerate(conns):
            run.conn_command(0x05, RX, conn, tag=0x70 + n, mask=MASK_CTX_TICKS, timed=True)
        run.reg_read(COUNTER_ADDRESS["RX_SCAN_OVERRUNS"], tag=0x78, timed=True)
    run.wait_cycles("ctl", HELD_TICKS * tick)
    hold_ready(run, held_port, 1)
    run.sync()
    run.chip.cross_full[direction] = False
    run.flush(run.time[ATX])
    run.exact_built(held_port, oam_cell(header_word(*keys[0], 5), [OAM_LB, 1, 0x56, 0x00]).desc)
    run.exact_built(free_port, oam_cell(header_word(*probe_key, 5), [OAM_LB, 1, 0x56, 0x02]).desc)

    # LOOPBACK B wrote nothing, and no scan overran its tick
    run.wait_cycles(ATX, 2 * tick)
    for n, conn in enumerate(conns):
        run.conn_command(0x05, direction, conn, tag=0x80 + n, mask=MASK_CTX_TICKS)
    run.reg_read(COUNTER_ADDRESS["RX_SCAN_OVERRUNS"], tag=0x88)
    run.reg_read(COUNTER_ADDRESS["TX_SCAN_OVERRUNS"], tag=0x89)
    run.drain_commands()
    run.sync()


@case
def loopback_held():
    """LOOPBACK commands against a request register that a held port keeps full, first with ftx held and receive
    connections, then with arx held and transmit connections."""
    run = Case("loopback_held", 300000)
    run.event_slack = (0, 0)

    # the first chip reset may cut a cell that the run before left on ftx
    run.runt_limit = {FTX: 1, ARX: 0}
    start(run, HELD_TICK_SLOTS)
    held_loopbacks(run, RX, 0x56)
    start(run, HELD_TICK_SLOTS)
    held_loopbacks(run, TX, 0x66)
    run.end()
    return run


def cell_port(direction, kind):
    """Receive connections send CC cells on arx and RDI cells on ftx, transmit connections the other way round."""
    if kind == OAM_CC:
        return ARX if direction == RX else FTX
    return FTX if direction == RX else ARX


def watched_kind(settings):
    return OAM_CC if settings & CC_SOURCE else OAM_RDI


def add_watched(run, direction, vpi, settings):
    conns = [run.conn_add(direction, vpi, HELD_PORT_VCI + n, settings=settings, tag=n)
             for n in range(HELD_PORT_CONNECTIONS)]
    assert None not in conns
    return conns


def add_blocking(run, direction, vpi, settings, first_vci, count, held_port, watched):
    """Connections in table entries below the watched ones whose requests need the held port's builder. Returns their
    numbers and the CC and RDI cells that wait at the held port."""
    conns = [run.conn_add(direction, vpi, first_vci + n, settings=settings, tag=0x40 + n) for n in range(count)]
    assert None not in conns
    assert max(conns) < min(watched), (conns, min(watched))
    waiting = []
    for bit, kind in ((CC_SOURCE, OAM_CC), (RDI_GEN, OAM_RDI)):
        if settings & bit:
            assert cell_port(direction, kind) == held_port
            waiting += [(held_port, oam(vpi, first_vci + n, 5, kind).desc) for n in range(count)]
    return conns, waiting


def held_port_watch(run, held_port, groups, ticks):
    """The port is held, and each group's watched connections must send one cell each on the free port in each of
    ticks ticks from the seventh tick start on."""
    hold_ready(run, held_port, 0)
    for direction, vpi, settings in groups:
        kind = watched_kind(settings)
        assert cell_port(direction, kind) != held_port
        tick_watch(run, cell_port(direction, kind), kind, vpi, HELD_PORT_VCI, 0, HELD_PORT_CONNECTIONS,
                   HELD_PORT_SKIPPED, ticks)


def held_port_release(run, held_port, ticks):
    """Released one slot into the tick after the last watched one, while its scan still waits at the blocking
    connections, so that their cells leave in that tick."""
    tick = HELD_PORT_TICK_SLOTS * SLOT_CYCLES
    run.wait_cycles("ctl", (HELD_PORT_SKIPPED + ticks) * tick)
    run.tick_wait(SLOT_CYCLES, 0)
    hold_ready(run, held_port, 1)
    run.sync()


def held_port_stop(run):
    """The tick in progress is stretched to the reset value and its cells are let out, so that no scan builds a cell
    after the phase and the next chip reset cuts none."""
    run.reg_write(0x02, 1458)
    run.drain_commands()
    run.wait_cycles(ATX, HELD_PORT_TICK_SLOTS * SLOT_CYCLES)
    run.sync()


@case
def scan_held_port():
    """One output port held while connections of both directions have requests for its builder: 40 connections a
    direction send their CC or RDI cells on the free port in every tick. With arx held, transmit CC behind RDI and
    receive RDI behind CC, then the same 80 behind alarm events alone. With ftx held, receive CC behind RDI and
    transmit RDI behind CC."""
    run = Case("scan_held_port", 500000)
    run.built_slack = (2, 2)
    waiting = []

    # arx held, CC and RDI cells in front
    groups = [(TX, 0x41, CC_SOURCE), (RX, 0x42, CC_SINK | RDI_GEN)]
    blocking = {TX: CC_SINK | RDI_GEN, RX: CC_SOURCE}
    start(run, HELD_PORT_TICK_SLOTS)
    watched = {}
    blockers = []
    for direction, vpi, settings in groups:
        watched[direction] = add_watched(run, direction, vpi, settings)
        conns, cells = add_blocking(run, direction, vpi, blocking[direction], HELD_PORT_BLOCKING_VCI,
                                    HELD_PORT_BLOCKING, ARX, watched[direction])
        blockers += [(direction, conn) for conn in conns]
        waiting += cells
    run.drain_commands()
    run.control_waits_for_port(ATX)
    held_port_watch(run, ARX, groups, WATCHED_TICKS)
    held_port_release(run, ARX, WATCHED_TICKS)

    # arx held again, with the same watched connections and only alarm events in front. The blocking connections
    # are deleted only once their cells have left arx (eight cells at most, one a slot), because a delete that
    # reaches a connection before the scan's retry leaves it no cell to send.
    run.wait_cycles(ATX, HELD_PORT_DRAIN_SLOTS * SLOT_CYCLES)
    for number, (direction, conn) in enumerate(blockers):
        run.conn_command(0x04, direction, conn, tag=0x50 + number)
    for direction, vpi, settings in groups:
        add_blocking(run, direction, vpi, CC_SINK | EVENTS, HELD_PORT_EVENT_VCI, HELD_PORT_EVENTS, ARX,
                     watched[direction])
    run.drain_commands()
    run.control_waits_for_port(ATX)
    held_port_watch(run, ARX, groups, HELD_PORT_EVENT_TICKS)
    held_port_release(run, ARX, HELD_PORT_EVENT_TICKS)
    held_port_stop(run)

    # ftx carries no response, so it is held from before the adds, a tick earlier than arx can be
    groups = [(RX, 0x43, CC_SOURCE), (TX, 0x44, CC_SINK | RDI_GEN)]
    blocking = {RX: CC_SINK | RDI_GEN, TX: CC_SOURCE}
    start(run, HELD_PORT_TICK_SLOTS)
    run.drain_commands()
    run.control_waits_for_port(ATX)
    held_port_watch(run, FTX, groups, WATCHED_TICKS)
    run.port_waits_for_control(ATX)
    for direction, vpi, settings in groups:
        conns = add_watched(run, direction, vpi, settings)
        waiting += add_blocking(run, direction, vpi, blocking[direction], HELD_PORT_BLOCKING_VCI,
                                HELD_PORT_BLOCKING, FTX, conns)[1]
    run.drain_commands()
    held_port_release(run, FTX, WATCHED_TICKS)
    held_port_stop(run)

    # The blocking connections' cells leave the held port only once it is released, so each must leave at least
    # once and at most as often as the model builds it, plus the slack.
    run.flush()
    for port, desc in waiting:
        count = run.built.pop((port, desc), 0)
        run.expect_any(port, desc, 1, count + run.built_slack[1])
    run.end()
    return run


# At 40 slots a builder may be given 16 requests a tick. The scan meets about 26 entries a slot, so entries above
# about 420 fall in the last 24 slots, and each watched group lies there in pairs 2 or 4 entries apart. Columns:
# direction, VPI, first VCI, log2 of the VCI step, and the table entries that the adds must return.
SHORT_TICK_SLOTS = 40
SHORT_TICK_CONNECTIONS = 16
SHORT_TICK_WATCHED = 12
SHORT_TICK_CC = ((RX, 0xC0, 0x20, 1, range(448, 512, 4)), (TX, 0xD0, 0x20, 0, range(480, 512, 2)))
SHORT_TICK_RDI = ((RX, 0xC1, 0x20, 1, range(450, 512, 4)), (TX, 0xD8, 0x28, 0, range(464, 496, 2)))


def short_tick_phase(run, settings, groups, skipped):
    """16 connections a direction whose CC or RDI cells meet one builder each, watched on both ports."""
    tick = SHORT_TICK_SLOTS * SLOT_CYCLES
    kind = watched_kind(settings)
    start(run, SHORT_TICK_SLOTS)
    for direction, vpi, first_vci, shift, entries in groups:
        conns = [run.conn_add(direction, vpi, first_vci + (n << shift), settings=settings, tag=n)
                 for n in range(SHORT_TICK_CONNECTIONS)]
        assert sorted(conns) == list(entries), conns
    run.drain_commands()
    run.control_waits_for_port(ATX)
    for direction, vpi, first_vci, shift, entries in groups:
        tick_watch(run, cell_port(direction, kind), kind, vpi, first_vci, shift, SHORT_TICK_CONNECTIONS, skipped,
                   SHORT_TICK_WATCHED)
    run.wait_cycles("ctl", (skipped + 1 + SHORT_TICK_WATCHED) * tick + SLOT_CYCLES)
    run.sync()

    # The tick in progress is stretched to the reset value, so that no cell is built after the watch. A chip whose
    # connections fell behind then shows it in the watch and in the cell counts, not in cells beyond the counts.
    run.reg_write(0x02, 1458)
    run.drain_commands()
    run.wait_cycles(ATX, tick)
    run.sync()


@case
def scan_short_tick():
    """TICK_SLOTS 40 with 16 CC sources a direction in the last table entries, then 16 RDI generators a direction
    there: every connection sends exactly one cell in each of 12 ticks."""
    run = Case("scan_short_tick", 250000)
    run.built_slack = (2, 2)

    # CC cells from the second tick after each add, watched from the third tick start after the last one
    short_tick_phase(run, CC_SOURCE, SHORT_TICK_CC, 2)

    # RDI cells once LOC is declared three ticks after each add, watched from the fourth tick start
    short_tick_phase(run, CC_SINK | RDI_GEN, SHORT_TICK_RDI, 3)
    run.end()
    return run


def upstream_cells(run, port, base, key, seed):
    """600 user cells of a VC with an FPM cell of an upstream source after every 200 of them."""
    for block in range(UPSTREAM_CELLS // UPSTREAM_BLOCK):
        first = seed + block * UPSTREAM_BLOCK
        bip = 0
        for n in range(UPSTREAM_BLOCK):
            bip ^= bip16(user_payload((first + n) & 0xFFFFFFFF))
        run.burst(port, base, 1, UPSTREAM_BLOCK, first)
        tuc = UPSTREAM_TUC + (block + 1) * UPSTREAM_BLOCK
        fields = [UPSTREAM_MCSN + block, tuc >> 8, tuc & 0xFF, bip >> 8, bip & 0xFF]
        run.send(port, oam_cell(header_word(*key, 5), [OAM_FPM] + fields))


@case
def source_and_sink():
    """CONN_ADD of a block source that is also a block sink is refused with status 2 and changes nothing, and a
    source's FPM cells keep their own sequence while FPM cells of an upstream source arrive."""
    run = Case("source_and_sink", 300000)

    # the first chip reset may cut a cell that the run before left on arx
    run.runt_limit = {FTX: 0, ARX: 1}
    start(run)
    keys = {RX: (0x3C, 0x3C0), TX: (0x3D, 0x3D0)}
    ports = {RX: FRX, TX: ATX}
    bases = {direction: run.add_keys(ports[direction], [header_word(*key)]) for direction, key in keys.items()}
    numbers = {direction: set_index(0, 0, *key) << 1 for direction, key in keys.items()}

    # the refused add leaves the entry, context and banks as the table clear left them
    for direction, key in keys.items():
        assert run.conn_add(direction, *key, settings=E2E_END, pm=PM_SOURCE | PM_SINK, tag=0x20 + direction) is None
        run.conn_command(0x05, direction, numbers[direction], tag=0x22 + direction)
        run.conn_command(0x06, direction, numbers[direction], tag=0x24 + direction)
        run.conn_command(0x06, direction | 2, numbers[direction], tag=0x26 + direction)
    run.drain_commands()
    run.sync()
    for direction, key in keys.items():
        upstream_cells(run, ports[direction], bases[direction], key, 0x3C000000 + (direction << 20))
    run.sync()

    # the same key as a source alone takes way 0 of its set
    for direction, key in keys.items():
        number = run.conn_add(direction, *key, settings=E2E_END, pm=PM_SOURCE, tag=0x28 + direction)
        assert number == numbers[direction], (number, numbers[direction])
    run.drain_commands()
    run.sync()
    run.ctl(C_FPM_MONITOR, (0 << 40) | (keys[TX][0] << 16) | keys[TX][1])
    for direction, key in keys.items():
        upstream_cells(run, ports[direction], bases[direction], key, 0x3D000000 + (direction << 20))
    run.sync()
    for direction in keys:
        run.conn_command(0x05, direction, numbers[direction], tag=0x2A + direction, mask=MASK_CTX_TICKS)
        run.conn_command(0x06, direction, numbers[direction], tag=0x2C + direction)
        run.conn_command(0x06, direction | 2, numbers[direction], tag=0x2E + direction)
    run.drain_commands()
    run.end()
    return run
