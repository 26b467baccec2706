#!/usr/bin/env python3
"""Writes the testbench runs under tests/cases/, with expected results from the reference model."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_writer import (Case, FRX, ATX, FTX, ARX, MASK_CTX_TICKS, MASK_DATA, C_SLOT_WINDOW, C_FIGURES,
                         C_SET_READY, C_MBIST, C_WAIT_MBIST, C_CHECK_MBIST, C_WINDOW_CHECK, C_CHECK_SKIPS, C_MARK,
                         MARK_LOAD_FROM, MARK_LOAD_TO, MARK_IDLE_FROM, MARK_IDLE_TO, C_LATENCY_CHECK, C_RESPONSE_LIMIT,
                         C_TEST_MODE, C_RESTART_LIMIT, C_SAME_CAPTURE, C_BACKLOG_LIMIT, C_READY_SPAN,
                         C_FPM_MONITOR, C_EDGE_SWEEP, C_PUSH_SWEEP, C_BOTH_DIRECTIONS, C_WRAP_CHECK, GROUP_STREAM,
                         GROUP_HOLD, payload_mask, oam, user)
from oam_model import (RX, TX, SLOT_CYCLES, COUNTER_ADDRESS, header_word, oam_cell, user_cell, OAM_AIS, OAM_RDI,
                       OAM_CC, OAM_LB, OAM_FPM, EVT_LB_RETURN, set_index)
from scan_cases import CASES as SCAN_CASES
from port_cases import PORT_CASES

CASES = {}

WORKLOAD_CONNECTIONS = 512

# random keys added to one direction's table, past the point where about 374
# fit, and the sets given a delete and re-add afterwards
RANDOM_KEYS = 512
REUSED_SETS = 16

# transmit connections of fibre_cut that lose continuity during the receive storm
TX_CUT_CONNECTIONS = 24

# Core cycles from the last byte of a cell cut by a transmit port reset to the
# start of the next waiting cell on that port: the 48-cycle reset, the 64
# cycles allowed after it and a byte time, rounded down to the byte grid.
RESTART_LIMIT_CYCLES = 113
RESTART_SWEEP = range(0, 172, 6)

# A fill of the transmit FIFO with ftx held: ten cells must be kept, one at
# the port and nine in the FIFO's places, and the cells behind them may be
# dropped. The hold covers the four cells taken before atx_ready falls, its
# 64 slots low and the other ten cells.
TX_KEPT_CELLS = 10
FILL_CELLS = 14
FILL_HOLD_SLOTS = 84

# Slots by which a user cell may leave ftx later than through an empty FIFO
# while atx_ready holds the backlog, for two held cells and the cell before it.
BACKLOG_SLOTS = 3

# The second hold of ftx in backpressure lasts 40 slots. With the 64-slot
# count started again, atx_ready stays low through it, less the three slots
# in which the FIFO fills.
SECOND_HOLD_SLOTS = 40
READY_SPAN_CYCLES = (SECOND_HOLD_SLOTS - 3) * SLOT_CYCLES

# Block ends of the transmit sweep, counted in user cells after atx_ready
# rises in a hold of ftx with three places taken, so in the eighth and in the
# ninth (last) place.
SWEEP_BLOCK_ENDS = (5, 6)
SWEEP_HOLD_SLOTS = 82

# The receive clocks may run 20 ppm fast, and a stream with no gap is then
# the fastest that a port can see.
FAST_PPM = -20

# Gaps in valid for store_forward: 5 to 20 gaps a cell of 1 to 8 byte times.
GAPS = (5, 20, 8)

# A response to a command on an otherwise idle chip must leave arx within two
# slots of the command's last byte. That is far above the command, builder
# and egress latency, and far below the 1,458 slots of a production tick.
RESPONSE_LIMIT_CYCLES = 159

# A response that takes a slot freed by a dropped cell under full receive
# load waits at most for the cell in transfer on arx, one slot on top of the
# limit of an idle chip.
RESPONSE_LOADED_LIMIT_CYCLES = 238

# context settings
CC_SOURCE = 0x01
CC_SINK = 0x02
SEG_END = 0x04
E2E_END = 0x08
LB_END = 0x10
RDI_GEN = 0x20
EVENTS = 0x40

# bank 0 settings
PM_SOURCE = 0x4
PM_SINK = 0x8


def case(function):
    CASES[function.__name__] = function
    return function


def start(run, tick_slots=None):
    run.reset(20)
    run.wait_cycles("ctl", 1500)
    run.sync()
    if tick_slots is not None:
        run.reg_write(0x02, tick_slots)


def fpm(vpi, vci, mcsn, tuc, bip, vp=False):
    fields = [mcsn & 0xFF, (tuc >> 8) & 0xFF, tuc & 0xFF, bip >> 8, bip & 0xFF]
    if vp:
        return oam_cell(header_word(vpi, 4), [OAM_FPM] + fields)
    return oam_cell(header_word(vpi, vci, 5), [OAM_FPM] + fields)


def counter(name):
    return COUNTER_ADDRESS[name]


def read_counters(run, names):
    run.drain_commands()
    run.wait_cycles(ATX, 3000)
    for name in names:
        run.reg_read(counter(name))


@case
def workload():
    """Full load both ways with PM on every provisioned connection, the scan at its shortest tick, polling
    at full receive load, and the latency sweep."""
    run = Case("workload", 400000)
    start(run)
    run.reg_write(0x01, 0)
    run.reg_write(0x02, 10)
    run.reg_read(0x02)
    conns = WORKLOAD_CONNECTIONS

    # consecutive keys; every connection a block sink on receive and a block source on transmit
    rx_keys = [header_word(1, 32 + n) for n in range(conns)]
    tx_keys = [header_word(2, 32 + n) for n in range(conns)]
    rx_conns = []
    tx_conns = []
    for n in range(conns):
        rx_conns.append(run.conn_add(RX, 1, 32 + n, pm=PM_SINK, tag=n & 0xFF))
        tx_conns.append(run.conn_add(TX, 2, 32 + n, pm=PM_SOURCE, tag=n & 0xFF))
    assert None not in rx_conns and None not in tx_conns
    assert run.conn_add(RX, 1, 32 + conns, tag=0x5A) is None
    assert run.conn_add(TX, 2, 40, tag=0x5B) is None
    run.reg_read(counter("ADD_REFUSED"), tag=0x5C)
    run.drain_commands()
    run.sync()

    rx_base = run.add_keys(FRX, rx_keys)
    tx_spread = run.add_keys(ATX, tx_keys)
    hot = [tx_keys[n * 61 % conns] for n in range(3)]
    mixed = []
    for n in range(2 * conns):
        mixed.append(hot[(n // 2) % 3] if n % 2 == 0 else tx_keys[(n // 2) % conns])
    tx_mixed = run.add_keys(ATX, mixed)
    rx_blocks = run.chip.directions[RX].blocks

    # full load in both directions, measured at the transmit pads once both pipelines carry the whole mix
    for n in range(conns):
        run.send(FRX, fpm(1, 32 + n, 0, 1000 + n, 0))
    early = 16
    run.burst(FRX, rx_base, early, early, 0x1F000000)
    run.flush(run.time[FRX])
    for n in range(early):
        run.send(FRX, fpm(1, 32 + n, 1, 1000 + n + 1, rx_blocks[rx_conns[n]].bip))
    single = run.add_keys(ATX, [tx_keys[7]])
    run.burst(ATX, single, 1, 130, 0x0E000000)
    run.burst(ATX, tx_mixed, 2 * conns, 96, 0x0F000000)
    run.control_waits_for_port(FRX)
    run.control_waits_for_port(ATX)
    run.ctl(C_SLOT_WINDOW, 1)
    run.ctl(C_MARK, MARK_LOAD_FROM)
    run.burst(ATX, tx_mixed, 2 * conns, 3 * conns, 0x10000000)
    run.burst(FRX, rx_base, conns, 2 * conns, 0x20000000)
    run.flush(run.time[FRX])
    for n in range(conns):
        conn = rx_conns[n]
        tuc = 1000 + n + (3 if n < early else 2)
        bip = rx_blocks[conn].bip
        if n % 37 == 0:
            bip ^= 0x0100
        if n % 53 == 1:
            tuc += 3
        if n % 61 == 2:
            tuc -= 1
        run.send(FRX, fpm(1, 32 + n, 2 if n < early else 1, tuc, bip))
    run.control_waits_for_port(FRX)
    run.control_waits_for_port(ATX)
    run.ctl(C_SLOT_WINDOW, 0)
    run.ctl(C_MARK, MARK_LOAD_TO)
    run.sync()

    # polling at full receive load; the rare idle cell frees a slot for a response
    for block in range(10):
        run.burst(FRX, rx_base, conns, 16, 0x30000000 + 16 * block)
        run.idle_cells(FRX, 1)
    for block in range(10):
        run.burst(ATX, tx_spread, conns, 16, 0x40000000 + 16 * block)
        if block % 4 == 0:
            run.reg_read(counter("RX_FIFO_DROPS"), tag=block)
        else:
            run.conn_command(0x05, RX, rx_conns[block * 7 % conns], tag=block, mask=MASK_CTX_TICKS)
    run.drain_commands()
    run.sync()

    # latency with an empty pipeline, receive clocks across 20 ppm either side
    for step, ppm in enumerate((-20, -10, 0, 10, 20)):
        run.set_ppm(FRX, ppm)
        run.set_ppm(ATX, -ppm)
        for probe in range(4):
            run.send(FRX, user_cell(rx_keys[(step * 4 + probe) * 7 % conns], 0x50000000 + step * 8 + probe),
                     probe=1)
            run.send(ATX, user_cell(tx_keys[(step * 4 + probe) * 11 % conns], 0x60000000 + step * 8 + probe),
                     probe=1)
            run.idle_bytes(FRX, 80)
            run.idle_bytes(ATX, 80)
            run.phase(FRX, 1373 * (probe + 1) % 8573)
            run.phase(ATX, 2719 * (probe + 1) % 8573)
            run.idle_bytes(FRX, 80)
            run.idle_bytes(ATX, 80)
    run.set_ppm(FRX, 0)
    run.set_ppm(ATX, 0)
    run.sync()

    # block totals and counters
    hot_conns = [tx_conns[tx_keys.index(key)] for key in hot] + [tx_conns[7]]
    for n in range(conns):
        if n % 16 == 0 or n % 37 == 0 or n % 53 == 1 or n % 61 == 2:
            run.conn_command(0x06, RX | 2, rx_conns[n], tag=n & 0xFF)
        if n % 16 == 0 or tx_conns[n] in hot_conns:
            run.conn_command(0x06, TX, tx_conns[n], tag=n & 0xFF)
    read_counters(run, ["RX_FIFO_DROPS", "TX_FIFO_DROPS", "RX_SCAN_OVERRUNS", "TX_SCAN_OVERRUNS",
                        "RX_CELLS_IN", "TX_CELLS_IN", "RX_CELLS_OUT", "TX_CELLS_OUT", "RSP_DROPS", "CMD_DROPS"])
    run.drain_commands()
    run.ctl(C_FIGURES)
    run.end()
    return run



@case
def store_forward():
    """Back-to-back cells at +20 ppm over stepped port clock phases, without and with drawn gaps in valid, then
    lone cells on rising and falling edges, without and with drawn gaps, each with its latency checked."""
    run = Case("store_forward", 120000)
    start(run)
    run.ctl(C_LATENCY_CHECK, 1)
    run.ctl(C_RESPONSE_LIMIT, RESPONSE_LIMIT_CYCLES)
    rx_keys = run.add_keys(FRX, [header_word(70, 700 + n) for n in range(4)])
    tx_keys = run.add_keys(ATX, [header_word(71, 710 + n) for n in range(4)])
    run.set_ppm(FRX, FAST_PPM)
    run.set_ppm(ATX, FAST_PPM)

    # three cells back to back, then a phase step of 5/16 of a core period in a
    # two-byte gap, so that 48 groups visit every 1/16 of the port period
    for group in range(48):
        run.burst(FRX, rx_keys, 4, 3, 0x01000000 + 0x100 * group)
        run.burst(ATX, tx_keys, 4, 3, 0x02000000 + 0x100 * group)
        run.idle_bytes(FRX, 2)
        run.idle_bytes(ATX, 2)
        run.phase(FRX, 8573 * 5 // 16)
        run.phase(ATX, 8573 * 7 // 16)
    run.burst(FRX, rx_keys, 4, 60, 0x03000000)
    run.burst(ATX, tx_keys, 4, 60, 0x04000000)

    # drawn gaps and no other idle time, the same phase steps, a register read in each atx group
    run.gaps_on(FRX, 0x6A5C0001, *GAPS)
    run.gaps_on(ATX, 0x6A5C0002, *GAPS)
    for group in range(16):
        run.burst(FRX, rx_keys, 4, 3, 0x07000000 + 0x100 * group)
        run.burst(ATX, tx_keys, 4, 1, 0x08000000 + 0x100 * group)
        run.reg_read(0x00, tag=0x50 + group)
        run.burst(ATX, tx_keys, 4, 1, 0x08000080 + 0x100 * group)
        run.phase(FRX, 8573 * 5 // 16)
        run.phase(ATX, 8573 * 7 // 16)
    gap_cover(run.gaps_off(FRX), 48)
    gap_cover(run.gaps_off(ATX), 48)
    run.sync()

    # lone cells with valid low after each, first byte on a rising or a falling edge
    seed = 0x05000000
    for ppm in (FAST_PPM, 0, -FAST_PPM):
        run.set_ppm(FRX, ppm)
        run.set_ppm(ATX, -ppm)
        for falling in (False, True):
            for probe in range(3):
                seed += 1
                run.align(FRX, falling)
                run.align(ATX, falling)
                run.send(FRX, user_cell(run.keys[FRX][rx_keys + probe], seed), probe=1)
                run.send(ATX, user_cell(run.keys[ATX][tx_keys + probe], seed + 0x100), probe=1)
                run.idle_bytes(FRX, 200)
                run.idle_bytes(ATX, 200)
                run.phase(FRX, 2731 * (probe + 1))
                run.phase(ATX, 1979 * (probe + 1))
    run.set_ppm(FRX, 0)
    run.set_ppm(ATX, 0)
    run.sync()

    # lone probes with drawn gaps
    run.gaps_on(FRX, 0x6A5C0003, *GAPS)
    run.gaps_on(ATX, 0x6A5C0004, *GAPS)
    for ppm in (FAST_PPM, 0, -FAST_PPM):
        run.set_ppm(FRX, ppm)
        run.set_ppm(ATX, -ppm)
        for probe in range(4):
            seed += 1
            run.align(FRX, probe % 2 == 1)
            run.align(ATX, probe % 2 == 1)
            run.send(FRX, user_cell(run.keys[FRX][rx_keys + probe], seed), probe=1)
            run.send(ATX, user_cell(run.keys[ATX][tx_keys + probe], seed + 0x100), probe=1)
            run.idle_bytes(FRX, 100)
            run.idle_bytes(ATX, 100)
            run.phase(FRX, 2731 * (probe + 1))
            run.phase(ATX, 1979 * (probe + 1))
    gap_cover(run.gaps_off(FRX), 12)
    gap_cover(run.gaps_off(ATX), 12)
    run.set_ppm(FRX, 0)
    run.set_ppm(ATX, 0)
    run.sync()

    # a lone configuration cell, valid low after it, then the same with drawn gaps
    for falling in (False, True):
        run.align(ATX, falling)
        run.reg_read(0x00, tag=0x40 + int(falling), timed=True)
        run.drain_commands()
        run.sync()
    run.gaps_on(ATX, 0x6A5C0005, *GAPS)
    for falling in (False, True):
        run.align(ATX, falling)
        run.reg_read(0x00, tag=0x42 + int(falling), timed=True)
        run.drain_commands()
        run.sync()
    run.gaps_off(ATX)
    run.ctl(C_FIGURES)

    vp0_header_gaps(run)
    run.end()
    return run


# Cells on VPI 0 with VCI 1 to 15 have header bytes 1 to 3 at zero, the
# leading bytes of an idle cell. Each burst sends them with byte 1 on a
# falling port edge and one empty byte time before byte 2 or before byte 4,
# back to back, so that the staging buffer packs byte 1 of every second cell
# with the last byte of the cell before it. A burst starts after idle time, so
# its first cell opens a pair, and cell p of the burst then starts at byte
# 53 p of the buffer, counted from that pair. Zero-header cells at every
# position modulo 64 start at both lanes of all 32 pairs of a 64-byte buffer,
# whatever pair the burst starts at.
VP0_BURST_CELLS = 96
VP0_MIXED_CELLS = 32
VP0_GAPS = (("byte 2", 1), ("byte 4", 3))


def vp0_cells(direction, seed):
    """Zero-header cells of every class, in the order that a burst uses them."""
    cells = [user(0, 5, seed), user(0, 1, seed + 1), user(0, 2, seed + 2, clp=1), oam(0, 4, 0, OAM_CC),
             user(0, 5, seed + 3, pti=1), oam(0, 5, 5, OAM_CC), user(0, 6 + seed % 10, seed + 4),
             oam(0, 3, 0, OAM_CC), user(0, 5, seed + 5, pti=6), oam(0, 7, 4, OAM_CC),
             user(0, 15, seed + 6, pti=2), user(0, 9, seed + 7, pti=3, clp=1)]
    return cells


def vp0_burst(run, port, gap_index, seed, blocks, vp_conn, vc_conn, others):
    """One burst on one port; the last cells are FPM cells that check the VP 0 and VC 0/5 blocks."""
    direction = RX if port == FRX else TX
    zero = vp0_cells(direction, seed)
    plan = []
    for position in range(VP0_BURST_CELLS - 2):
        if position < VP0_MIXED_CELLS and position % 3 == 1:
            plan.append(others[position % len(others)])
        else:
            plan.append(zero[position % len(zero)])
    zero_positions = {position % 64 for position, cell in enumerate(plan) if (cell.header >> 8) == 0}
    zero_positions |= {(VP0_BURST_CELLS - 2) % 64, (VP0_BURST_CELLS - 1) % 64}
    assert zero_positions == set(range(64)), sorted(set(range(64)) - zero_positions)

    run.align(port, True)
    for cell in plan:
        run.send(port, cell, mid_pos=gap_index, mid_len=1)
    run.flush(run.time[port])
    vp_block = blocks[vp_conn]
    vc_block = blocks[vc_conn]
    vp_tuc = (vp_block.tuc + vp_block.count) & 0xFFFF
    vc_tuc = (vc_block.tuc + vc_block.count) & 0xFFFF
    run.send(port, fpm(0, 0, vp_block.mcsn + 1, vp_tuc, vp_block.bip, vp=True), mid_pos=gap_index, mid_len=1)
    run.send(port, fpm(0, 5, vc_block.mcsn + 1, vc_tuc, vc_block.bip), mid_pos=gap_index, mid_len=1)


def vp0_header_gaps(run):
    """VP 0 and its signalling VC provisioned in both directions, terminating end-to-end flows and checking
    blocks, then zero-header cells of every class in bursts on frx and atx, mixed with cells of other
    connections and with idle cells."""
    run.sync()
    conns = {}
    for direction in (RX, TX):
        vp_conn = run.conn_add(direction, 0, vp=1, settings=CC_SINK | E2E_END, pm=PM_SINK)
        vc_conn = run.conn_add(direction, 0, 5, settings=E2E_END, pm=PM_SINK)
        other = run.conn_add(direction, 72 + direction, 720, pm=PM_SINK)
        assert None not in (vp_conn, vc_conn, other)
        conns[direction] = (vp_conn, vc_conn, other)
    run.drain_commands()
    run.sync()

    # the first FPM cell of each block primes its sink
    for port, direction in ((FRX, RX), (ATX, TX)):
        blocks = run.chip.directions[direction].blocks
        vp_conn, vc_conn, other = conns[direction]
        run.send(port, fpm(0, 0, 0, 0x1000, 0, vp=True))
        run.send(port, fpm(0, 5, 0, 0x2000, 0))
        run.send(port, fpm(72 + direction, 720, 0, 0x3000, 0))
        run.idle_bytes(port, 20)

    # neither a reserved cell on frx nor a command on atx is counted on VP 0
    for number, (name, gap_index) in enumerate(VP0_GAPS):
        run.send(FRX, user(0, 31, 0x0B0F0000 + number))
        run.idle_bytes(FRX, 20)
        run.reg_read(0x00, tag=0x58 + number)
        for port, direction in ((FRX, RX), (ATX, TX)):
            blocks = run.chip.directions[direction].blocks
            vp_conn, vc_conn, other = conns[direction]
            seed = 0x0B000000 + 0x10000 * number + 0x1000 * port
            others = [user(72 + direction, 720, seed + 0x800 + n) for n in range(3)] + \
                [user(70 + direction, 700 + 10 * direction + n, seed + 0x900 + n) for n in range(3)]
            run.idle_cells(port, 1)
            vp0_burst(run, port, gap_index, seed, blocks, vp_conn, vc_conn, others)

            # idle cells with a gap before byte 4 between zero-header cells
            run.idle_bytes(port, 6)
            run.align(port, True)
            for entry in range(8):
                run.send(port, user(0, 5, seed + 0x400 + entry), mid_pos=gap_index, mid_len=1)
                run.send(port, user_cell(header_word(0, 0, clp=1), 0x1D1E0100 + entry), mid_pos=3, mid_len=1)
            run.idle_bytes(port, 6)
        run.sync()

    # the other connection's block, then every block and context read back
    for port, direction in ((FRX, RX), (ATX, TX)):
        blocks = run.chip.directions[direction].blocks
        vp_conn, vc_conn, other = conns[direction]
        run.flush(run.time[port])
        block = blocks[other]
        run.send(port, fpm(72 + direction, 720, block.mcsn + 1, (block.tuc + block.count) & 0xFFFF, block.bip))
    run.sync()
    for direction in (RX, TX):
        for number, conn in enumerate(conns[direction]):
            run.conn_command(0x06, direction, conn, tag=0x60 + 8 * direction + number)
            run.conn_command(0x06, direction | 2, conn, tag=0x64 + 8 * direction + number)
            run.conn_command(0x05, direction, conn, tag=0x70 + 8 * direction + number, mask=MASK_CTX_TICKS)
    run.reg_read(counter("RX_RESERVED_DROPS"), tag=0x7F)
    run.drain_commands()
    run.sync()


def gap_cover(gaps, cells):
    """The drawn gaps of a section must reach the first and the last byte and both parities."""
    assert gaps.cells == cells, (gaps.cells, cells)
    assert gaps.first and gaps.last and 0 < gaps.odd < gaps.cells, vars(gaps)


def hold_ready(run, port, value):
    run.ctl(C_SET_READY, (port << 8) | value)


@case
def idle():
    """Idle cells only: the scan still declares LOC, sends RDI and CC, and a receive connection is added."""
    run = Case("idle", 400000)
    start(run, tick_slots=24)
    run.built_slack = (3, None)
    run.event_slack = (0, 0)
    watched = run.conn_add(RX, 5, 50, settings=CC_SINK | E2E_END | EVENTS | RDI_GEN)
    source = run.conn_add(TX, 6, 60, settings=CC_SOURCE)
    run.drain_commands()
    run.sync()

    idle_key = run.add_keys(FRX, [0])
    run.add_keys(ATX, [0])
    for n in range(8):
        run.send(FRX, oam(5, 50, 5, OAM_CC))
        run.burst(FRX, idle_key, 1, 10, 0x100 * n)

    # continuity stops; only idle cells from here on
    run.burst(FRX, idle_key, 1, 180, 0x9000)
    run.burst(ATX, idle_key, 1, 40, 0xA000)
    run.sync()
    added = run.conn_add(RX, 5, 51, settings=EVENTS, tag=0x77)
    run.conn_command(0x05, RX, watched, tag=0x78, mask=MASK_CTX_TICKS)
    run.conn_command(0x05, RX, added, tag=0x79, mask=MASK_CTX_TICKS)
    run.reg_read(0x03, tag=0x7A)
    run.drain_commands()
    run.sync()

    # continuity returns, LOC clears and RDI stops
    for n in range(6):
        run.send(FRX, oam(5, 50, 5, OAM_CC))
        run.burst(FRX, idle_key, 1, 12, 0xB000 + 0x100 * n)
    run.sync()
    run.conn_command(0x05, RX, watched, tag=0x7B, mask=MASK_CTX_TICKS)
    run.conn_command(0x05, TX, source, tag=0x7C, mask=MASK_CTX_TICKS)
    run.drain_commands()

    # idle cells both ways with the scan running and nothing to build, for idle power
    run.conn_command(0x07, TX, source, [0], tag=0x7D)
    run.conn_command(0x07, RX, watched, [0], tag=0x7E)
    run.drain_commands()
    run.sync()
    run.wait_cycles("ctl", 2 * 24 * SLOT_CYCLES)
    run.ctl(C_MARK, MARK_IDLE_FROM)
    run.wait_cycles("ctl", 10 * 24 * SLOT_CYCLES)
    run.ctl(C_MARK, MARK_IDLE_TO)
    run.burst(FRX, idle_key, 1, 300, 0xC000)
    run.burst(ATX, idle_key, 1, 300, 0xD000)
    run.sync()

    # production tick, idle cells on frx, and bursts of commands in
    # consecutive atx slots, each answered within the limit
    run.reg_write(0x02, 1458, tag=0x7F)
    run.drain_commands()
    run.sync()
    run.ctl(C_RESPONSE_LIMIT, RESPONSE_LIMIT_CYCLES)
    run.burst(FRX, idle_key, 1, 160, 0xE000)
    bursts = (
        [(0x02, 0x00), (0x02, 0x02), (0x02, 0x03)],
        [(0x05, watched), (0x06, watched), (0x02, counter("RSP_DROPS")), (0x05, added)],
        [(0x02, 0x00), (0x02, counter("CMD_DROPS")), (0x02, 0x01), (0x02, counter("RSP_DROPS")), (0x02, 0x00)],
    )
    for number, commands in enumerate(bursts):
        run.wait_cycles(ATX, 2000)
        for index, (opcode, argument) in enumerate(commands):
            tag = 0xC0 + 0x10 * number + index
            if opcode == 0x02:
                run.reg_read(argument, tag=tag, wait=False, timed=True)
            else:
                run.conn_command(opcode, RX, argument, tag=tag, wait=False, timed=True,
                                 mask=MASK_CTX_TICKS if opcode == 0x05 else 0)
        run.drain_commands()
    run.sync()
    run.end()
    return run


@case
def oam_flows():
    """AIS, RDI, loopback, CRC errors, flow termination, runts and the counters on both directions."""
    run = Case("oam_flows", 600000)
    start(run, tick_slots=24)
    run.built_slack = (3, 4)
    x = run.conn_add(RX, 7, 70, settings=E2E_END | LB_END | EVENTS | RDI_GEN)
    y = run.conn_add(RX, 8, vp=1, settings=SEG_END | EVENTS)
    z = run.conn_add(TX, 9, 90, settings=E2E_END | LB_END | EVENTS)
    w = run.conn_add(TX, 9, 95, settings=CC_SINK | EVENTS | RDI_GEN, pm=PM_SINK)
    run.drain_commands()
    run.sync()
    tick = 24 * SLOT_CYCLES

    # AIS on a VC: declared, RDI sent back, cleared after three ticks
    run.send(FRX, oam(7, 70, 5, OAM_AIS))
    run.wait_cycles(FRX, 7 * tick)
    # RDI on a VP segment flow, terminated there
    run.send(FRX, oam(8, 3, 0, OAM_RDI))
    run.wait_cycles(FRX, 6 * tick)
    # loopback turned around at the end of the flow
    run.send(FRX, oam(7, 70, 5, OAM_LB, [1, 0x12, 0x34]))
    # a segment cell of the VC passes, its end-to-end CC is terminated
    run.send(FRX, oam(7, 70, 4, OAM_CC))
    run.send(FRX, oam(7, 70, 5, OAM_CC))
    # bad CRC: counted, no AIS, still terminated
    run.send(FRX, oam(7, 70, 5, OAM_AIS, bad_crc=True))
    run.wait_cycles(FRX, 2 * tick)
    run.sync()

    # loopback from a command, returned on frx
    run.conn_command(0x08, RX, x, [0xBE, 0xEF], tag=0x81)
    run.drain_commands()
    run.port_waits_for_port(FRX, ATX)
    run.wait_cycles(FRX, 400)
    run.send(FRX, oam(7, 70, 5, OAM_LB, [0, 0x12, 0x35]))
    run.send(FRX, oam(7, 70, 5, OAM_LB, [0, 0xBE, 0xEF]))
    run.wait_cycles(FRX, 3 * tick)
    run.sync()

    # loopback from a command, sent on arx and returned on atx
    run.conn_command(0x08, TX, z, [0xCA, 0xFE], tag=0x82)
    run.drain_commands()
    run.flush(run.time[ATX])
    run.exact_built(ARX, oam(9, 90, 5, OAM_LB, [1, 0xCA, 0xFE]).desc)
    run.wait_cycles(ATX, 400)
    run.send(ATX, oam(9, 90, 5, OAM_LB, [0, 0xCA, 0xFE]))
    run.wait_cycles(ATX, 3 * tick)
    run.sync()

    # transmit direction: turnaround to arx, segment CC passes, bad CRC counted
    run.send(ATX, oam(9, 90, 5, OAM_LB, [1, 0x56, 0x78]))
    run.send(ATX, oam(9, 90, 4, OAM_CC))
    run.send(ATX, oam(9, 90, 5, OAM_RDI, bad_crc=True))
    run.send(ATX, user(9, 90, 0x4000, pti=6))
    run.idle_cells(ATX, 2)

    # transmit continuity and block sink: LOC on a transmit connection, RDI back on arx
    blocks = run.chip.directions[TX].blocks
    run.send(ATX, fpm(9, 95, 0, 50, 0))
    for n in range(6):
        run.send(ATX, oam(9, 95, 5, OAM_CC))
        for k in range(3):
            run.send(ATX, user(9, 95, 0x6100 + 4 * n + k, pti=k % 2))
        run.idle_bytes(ATX, 300)
    run.flush(run.time[ATX])
    run.send(ATX, fpm(9, 95, 1, 50 + 17, blocks[w].bip))
    run.wait_cycles(ATX, 8 * tick)
    run.send(ATX, oam(9, 95, 5, OAM_CC))
    run.wait_cycles(ATX, 3 * tick)
    run.sync()

    # odd cells: runts, reserved, a bad HEC, gaps inside a cell, stray bytes
    bad_hec = user(7, 71, 0x5000)
    bad_hec.desc |= 0x80 << 120
    run.truncated(FRX, user(7, 72, 0x5001), 20)
    run.truncated(FRX, user(0, 0, 0x5011), 30)
    run.truncated(FRX, user(0, 1, 0x5012), 3)
    run.send(FRX, user(7, 73, 0x5002))
    run.stray_bytes(FRX, 7)
    run.send(FRX, oam(0, 31, 0, 0x01, [0x22, 0x00]))
    run.send(FRX, bad_hec)
    run.send(FRX, user(7, 74, 0x5003), mid_pos=30, mid_len=9)
    run.send(FRX, user(7, 75, 0x5004, pti=7, clp=1), pre_gap=5)
    run.truncated(ATX, user(9, 91, 0x6001), 52)
    run.send(ATX, user(9, 92, 0x6002), mid_pos=1, mid_len=40)
    run.stray_bytes(ATX, 60)
    run.send(ATX, user(9, 93, 0x6003))
    run.sync()

    for n, state in enumerate((x, y)):
        run.conn_command(0x05, RX, state, tag=0x90 + n, mask=MASK_CTX_TICKS)
    run.conn_command(0x05, TX, z, tag=0x92, mask=MASK_CTX_TICKS)
    run.conn_command(0x05, TX, w, tag=0x93, mask=MASK_CTX_TICKS)
    run.conn_command(0x06, TX | 2, w, tag=0x94)
    read_counters(run, ["RX_CRC_ERRORS", "TX_CRC_ERRORS", "LB_DROPS", "RX_RUNTS", "TX_RUNTS", "RX_RESERVED_DROPS",
                        "RX_CELLS_IN", "TX_CELLS_IN", "RX_FIFO_DROPS"])
    run.reg_write(counter("RX_CRC_ERRORS"), 0)
    run.reg_read(counter("RX_CRC_ERRORS"))
    run.drain_commands()
    run.end()
    return run


def colliding_keys(hash_sel, count, seed):
    """Keys that share one set under a fold, and some that do not."""
    rng = random.Random(seed)
    target = rng.randrange(128)
    keys = []
    while len(keys) < count:
        vpi = rng.randrange(1, 4096)
        vci = rng.randrange(32, 65536)
        if set_index(hash_sel, 0, vpi, vci) == target:
            keys.append((vpi, vci))
    return keys


def random_keys(count, seed, taken):
    """Distinct VC and VP keys (vp, vpi, vci), one in four a VP, none equal to a key in taken."""
    rng = random.Random(seed)
    keys = []
    seen = set(taken)
    while len(keys) < count:
        if rng.randrange(4) == 0:
            key = (1, rng.randrange(1, 4096), 0)
        else:
            key = (0, rng.randrange(1, 4096), rng.randrange(32, 65536))
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys


def lookup_cell(key):
    """An end-to-end CC cell of a key: F4 for a VP, F5 for a VC."""
    vp, vpi, vci = key
    if vp:
        return oam(vpi, 4, 0, OAM_CC)
    return oam(vpi, vci, 5, OAM_CC)


def add_and_look_up(run, key, tag):
    """CONN_ADD of a key that ends end-to-end flows, then one cell of the key on frx once the response has left."""
    vp, vpi, vci = key
    conn = run.conn_add(RX, vpi, vci, vp=vp, settings=E2E_END, tag=tag)
    run.wait_response(FRX, run.responses)
    run.send(FRX, lookup_cell(key))
    return conn


@case
def commands():
    """Every command and register, the four folds, refusals, table changes against a cell in flight, and random
    keys past the table's capacity."""
    run = Case("commands", 600000)
    start(run)
    for address, tag in ((0x00, 1), (0x01, 2), (0x02, 3), (0x03, 4), (0x05, 5), (0x1D, 6), (0x24, 7)):
        run.reg_read(address, tag=tag)
    run.reg_write(0x30, 5, tag=8)
    run.reg_write(0x00, 5, tag=8)
    run.reg_write(0x03, 5, tag=8)
    run.reg_read(0x00, tag=8)
    run.conn_add(RX, 4096, 5, tag=14)
    run.conn_command(0x04, RX, 512, tag=15)
    run.conn_command(0x05, TX, 700, tag=16)
    run.command([0x00, 9])
    run.command([0x0B, 10])
    run.command([0xFF, 11])
    for value in (23, 25, 1458):
        run.reg_write(0x02, value, tag=12)
        run.reg_read(0x02, tag=13)

    # each fold: two keys of one set fit, the third is refused, and the numbers give the set
    rng = random.Random(5)
    for hash_sel in range(4):
        run.reg_write(0x01, hash_sel, tag=0x20 + hash_sel)
        run.reg_read(0x01, tag=0x24 + hash_sel)
        added = []
        for vpi, vci in colliding_keys(hash_sel, 3, hash_sel):
            conn = run.conn_add(hash_sel & 1, vpi, vci, settings=0x15, pm=0x9, tag=0x30)
            if conn is not None:
                added.append((hash_sel & 1, conn))
        for _ in range(6):
            vpi, vci = rng.randrange(1, 4096), rng.randrange(32, 65536)
            conn = run.conn_add(hash_sel & 1, vpi, vci, vp=rng.randrange(2), tag=0x31)
            if conn is not None:
                added.append((hash_sel & 1, conn))
        run.conn_add(hash_sel & 1, *colliding_keys(hash_sel, 1, hash_sel)[0], tag=0x32)
        direction, conn = added[0]
        run.conn_command(0x06, direction, conn, tag=0x33)
        run.conn_command(0x05, direction, conn, tag=0x34, mask=MASK_CTX_TICKS)
        run.conn_command(0x07, direction, conn, [0x6B], tag=0x35)
        run.conn_command(0x05, direction, conn, tag=0x36, mask=MASK_CTX_TICKS)
        for direction, conn in added:
            run.conn_command(0x04, direction, conn, tag=0x37)
        run.conn_command(0x04, direction, conn, tag=0x38)
        run.conn_command(0x05, direction, conn, tag=0x39)
        run.conn_command(0x06, direction, conn, tag=0x3A)
        run.conn_command(0x08, direction, conn, [1, 2], tag=0x3B)
        run.conn_command(0x0A, direction, conn, tag=0x3C)
    run.reg_write(0x01, 0, tag=0x3D)

    # block totals, then PM_CLEAR
    sink = run.conn_add(RX, 12, 120, pm=PM_SINK, tag=0x40)
    run.conn_add(RX, 12, 120, pm=PM_SINK, tag=0x41)
    run.drain_commands()
    run.sync()
    blocks = run.chip.directions[RX].blocks
    tuc = 7
    run.send(FRX, fpm(12, 120, 0, tuc, 0))
    for block, (cells, claimed, flip) in enumerate(((5, 5, 0), (6, 4, 0), (3, 8, 0), (4, 4, 0x8000))):
        for n in range(cells):
            run.send(FRX, user(12, 120, 0x7000 + 16 * block + n, pti=n % 2))
        run.send(FRX, user(12, 120, 0x7100 + block, pti=6))
        run.flush(run.time[FRX])
        tuc = (tuc + claimed) & 0xFFFF
        run.send(FRX, fpm(12, 120, block + 1, tuc, blocks[sink].bip ^ flip))
    run.send(FRX, user(12, 121, 0x7200))
    run.sync()
    run.conn_command(0x06, RX | 2, sink, tag=0x42)
    run.conn_command(0x06, RX, sink, tag=0x43)
    run.conn_command(0x0A, RX, sink, tag=0x44)
    run.conn_command(0x06, RX | 2, sink, tag=0x45)

    # delete and re-add while an AIS cell of the connection is in flight
    victim = run.conn_add(RX, 13, 130, pm=PM_SINK, tag=0x50)
    run.drain_commands()
    run.sync()
    for offset in range(0, 54, 6):
        run.port_waits_for_port(ATX, FRX)
        run.send(FRX, oam(13, 130, 5, OAM_AIS))
        run.idle_bytes(ATX, offset)
        run.conn_command(0x04, RX, victim, tag=0x51)
        again = run.conn_add(RX, 13, 130, pm=PM_SINK, tag=0x52)
        assert again == victim
        run.drain_commands()
        run.conn_command(0x05, RX, victim, tag=0x53, mask=MASK_CTX_TICKS)
        run.drain_commands()
        run.sync()

    # random keys past the table's capacity; each key's cell is terminated
    # only when its add was taken
    run.reg_write(counter("ADD_REFUSED"), 0, tag=0x5F)
    keys = random_keys(RANDOM_KEYS, 17, [(0, 12, 120), (0, 12, 121), (0, 13, 130)])
    placed = {}
    refused = []
    for n, key in enumerate(keys):
        conn = add_and_look_up(run, key, n & 0xFF)
        if conn is None:
            refused.append(key)
        else:
            placed[conn] = key
    run.reg_read(counter("ADD_REFUSED"), tag=0x60)

    # one way of a full set deleted, a refused key of that set added in its
    # place and the deleted key refused in turn
    reused = []
    for key in refused:
        base = set_index(0, key[0], key[1], key[2]) << 1
        if base in placed and base + 1 in placed and base not in [entry[0] for entry in reused]:
            reused.append((base, key))
    for number, (base, key) in enumerate(reused[:REUSED_SETS]):
        way = base + number % 2
        deleted = placed[way]
        run.conn_command(0x04, RX, way, tag=0x61)
        assert add_and_look_up(run, key, 0x62) == way
        assert add_and_look_up(run, deleted, 0x63) is None
        run.send(FRX, lookup_cell(placed[base + 1 - number % 2]))
    run.reg_read(counter("ADD_REFUSED"), tag=0x64)
    run.drain_commands()
    run.sync()
    read_counters(run, ["ADD_REFUSED", "CMD_DROPS", "RSP_DROPS", "RX_CELLS_IN", "TX_CELLS_IN"])
    run.command([0x09, 0x60, 0x00])
    run.drain_commands()
    run.end()
    return run


@case
def vp_vc():
    """A monitored VP carrying monitored VCs, with F5 CC cells inserted in the middle of VP blocks."""
    run = Case("vp_vc", 700000)
    start(run, tick_slots=24)
    run.built_slack = (4, None)
    vp_tx = run.conn_add(TX, 7, vp=1, settings=CC_SOURCE, pm=PM_SOURCE)
    vc_tx = run.conn_add(TX, 7, 40, pm=PM_SOURCE)
    run.conn_add(TX, 7, 50, settings=CC_SOURCE)
    vp_rx = run.conn_add(RX, 8, vp=1, settings=CC_SINK | EVENTS, pm=PM_SINK)
    vc_rx = run.conn_add(RX, 8, 80, pm=PM_SINK)
    # a VC of the same set first, so these VPs take way 1
    run.conn_add(TX, 23, 128)
    run.conn_add(RX, 24, 128)
    alive_tx = run.conn_add(TX, 23, vp=1, settings=CC_SINK | EVENTS)
    alive_rx = run.conn_add(RX, 24, vp=1, settings=CC_SINK | EVENTS)
    assert alive_tx & 1 and alive_rx & 1
    run.drain_commands()
    run.fpm_groups[(TX, vp_tx)] = 3
    run.fpm_groups[(RX, vp_rx)] = 3
    run.sync()

    # transmit: VC 7/40 and 7/41 traffic with gaps, so 7/50 CC cells fall inside VP blocks
    keys = run.add_keys(ATX, [header_word(7, 40), header_word(7, 41), header_word(7, 40, 1), header_word(7, 40),
                              header_word(23, 40)])
    for n in range(10):
        run.burst(ATX, keys, 5, 40, 0x1000 + 64 * n, pre_gap=12)
        if n == 3:
            run.conn_command(0x05, TX, alive_tx, tag=6, mask=MASK_CTX_TICKS, queued=True)
            run.conn_command(0x05, RX, alive_rx, tag=7, mask=MASK_CTX_TICKS, queued=True)
    run.burst(ATX, keys, 5, 20, 0x3000)

    # receive: user cells on VC 8/80 and 8/81 keep the VP alive; F4 and F5 monitoring blocks
    rx_keys = run.add_keys(FRX, [header_word(8, 80), header_word(8, 81), header_word(8, 80, 2), header_word(24, 80)])
    blocks = run.chip.directions[RX].blocks
    vp_tuc, vc_tuc = 100, 200
    run.send(FRX, fpm(8, 0, 0, vp_tuc, 0, vp=True))
    run.send(FRX, fpm(8, 80, 0, vc_tuc, 0))
    for block in range(5):
        run.burst(FRX, rx_keys, 4, 40, 0x8000 + 64 * block, pre_gap=12)
        run.flush(run.time[FRX])
        vp_cells = blocks[vp_rx].count
        vc_cells = blocks[vc_rx].count
        vp_tuc = (vp_tuc + vp_cells + (1 if block == 2 else 0)) & 0xFFFF
        vc_tuc = (vc_tuc + vc_cells - (2 if block == 3 else 0)) & 0xFFFF
        run.send(FRX, fpm(8, 0, block + 1, vp_tuc, blocks[vp_rx].bip ^ (0x0001 if block == 4 else 0), vp=True))
        run.send(FRX, fpm(8, 80, block + 1, vc_tuc, blocks[vc_rx].bip))
    run.sync()
    run.conn_command(0x06, TX, vp_tx, tag=1)
    run.conn_command(0x06, TX, vc_tx, tag=2)
    run.conn_command(0x06, RX | 2, vp_rx, tag=3)
    run.conn_command(0x06, RX | 2, vc_rx, tag=4)
    run.conn_command(0x05, RX, vp_rx, tag=5, mask=MASK_CTX_TICKS)
    run.drain_commands()
    run.wait_cycles(ATX, 6 * 24 * SLOT_CYCLES)
    run.sync()
    run.end()
    return run


@case
def fpm_order():
    """FPM cells behind their block's last user cell with a part-full FIFO, a marker at a full receive FIFO, and
    responses in slots freed by reserved cells at a full receive FIFO."""
    run = Case("fpm_order", 700000)
    start(run)
    tx_source = run.conn_add(TX, 20, 200, pm=PM_SOURCE)
    rx_source = run.conn_add(RX, 21, 210, pm=PM_SOURCE)
    rx_full = run.conn_add(RX, 22, 220, pm=PM_SOURCE)
    run.drain_commands()
    run.sync()
    fpm_monitor(run, 0, 20, 200)
    tx_key = run.add_keys(ATX, [header_word(20, 200), header_word(20, 201)])
    rx_key = run.add_keys(FRX, [header_word(21, 210), header_word(21, 211), header_word(22, 220)])
    idle_key = run.add_keys(FRX, [0])

    # transmit: ftx held while the block's last cells wait in the FIFO
    run.burst(ATX, tx_key, 1, 124, 0x1000)
    run.control_waits_for_port(ATX)
    hold_ready(run, 0, 0)
    run.burst(ATX, tx_key, 2, 8, 0x2000)
    run.wait_cycles("ctl", 12 * SLOT_CYCLES)
    hold_ready(run, 0, 1)
    run.burst(ATX, tx_key, 1, 140, 0x3000)

    # receive: arx held for four slots around the block end
    run.burst(FRX, rx_key, 1, 124, 0x4000)
    run.control_waits_for_port(FRX)
    hold_ready(run, 1, 0)
    run.burst(FRX, rx_key, 2, 6, 0x5000)
    run.wait_cycles("ctl", 4 * SLOT_CYCLES)
    hold_ready(run, 1, 1)
    run.burst(FRX, idle_key, 1, 10, 0x6000)
    run.burst(FRX, rx_key, 1, 130, 0x7000)
    run.burst(FRX, idle_key, 1, 10, 0x6100)
    run.sync()

    # receive at full load with responses inserted: the FIFO reaches six and blocks stretch
    run.loose_fpm = True
    run.burst(FRX, rx_key + 2, 1, 560, 0x8000)
    for n in range(10):
        run.reg_read(0x00, tag=0xA0 + n)
    run.control_waits_for_port(FRX)
    run.burst(FRX, idle_key, 1, 16, 0x6200)
    run.burst(FRX, rx_key + 2, 1, 4, 0x9000)
    run.burst(FRX, idle_key, 1, 4, 0x6300)
    run.sync()
    run.loose_fpm = False
    run.conn_command(0x06, TX, tx_source, tag=1)
    run.conn_command(0x06, RX, rx_source, tag=2)
    run.conn_command(0x06, RX, rx_full, tag=3, mask=payload_mask(4, 5, 6, 7, 8, 9, 10))
    read_counters(run, ["RX_FIFO_DROPS", "TX_FIFO_DROPS"])
    run.drain_commands()
    run.sync()

    # a full receive FIFO under full load; two reserved cells free two slots
    # before any response waits, and both responses must take them
    run.ctl(C_RESPONSE_LIMIT, RESPONSE_LOADED_LIMIT_CYCLES)
    run.reg_write(counter("RX_FIFO_DROPS"), 0, tag=0xB0)
    run.drain_commands()
    run.sync()
    load_key = run.add_keys(FRX, [header_word(23, 230 + n) for n in range(3)])
    run.group = 4
    run.burst(FRX, load_key, 3, 6, 0xA000)
    run.control_waits_for_port(FRX)
    hold_ready(run, 1, 0)
    run.droppable = True
    run.burst(FRX, load_key, 3, 16, 0xA100)
    run.droppable = False
    run.wait_cycles("ctl", 12 * SLOT_CYCLES)
    hold_ready(run, 1, 1)
    run.burst(FRX, load_key, 3, 8, 0xA200)
    run.send(FRX, oam(0, 31, 0, 0x02, [0xB8, 0x00]))
    run.send(FRX, oam(0, 31, 0, 0x02, [0xB9, 0x00]))
    run.port_waits_for_port(ATX, FRX)
    run.reg_read(0x00, tag=0xB1, wait=False, timed=True)
    run.reg_read(0x00, tag=0xB2, wait=False, timed=True)
    run.burst(FRX, load_key, 3, 30, 0xA300)
    run.group = GROUP_STREAM
    run.burst(FRX, idle_key, 1, 4, 0x6400)
    run.drain_commands()
    run.sync()
    run.reg_read(counter("RX_FIFO_DROPS"), tag=0xB3, capture=1, mask=MASK_DATA)
    run.reg_read(counter("RX_RESERVED_DROPS"), tag=0xB4)
    run.drain_commands()
    run.ctl(C_CHECK_SKIPS, (1 << 8) | (4 << 4) | ARX)
    run.end()
    return run


@case
def backpressure():
    """ftx_ready and then arx_ready held low for 200 slots while commands are sent."""
    run = Case("backpressure", 700000)
    start(run)
    tx_keys = run.add_keys(ATX, [header_word(30, 300 + n) for n in range(4)])
    rx_keys = run.add_keys(FRX, [header_word(31, 310 + n) for n in range(4)])
    idle_key = run.add_keys(FRX, [0])
    run.sync()

    # ftx held: the FIFO fills, atx_ready drops for at most 64 slots, then user cells are dropped and counted
    run.control_waits_for_port(ATX)
    hold_ready(run, 0, 0)
    run.burst(ATX, tx_keys, 4, 5, 0x1000)
    run.droppable = True
    run.burst(ATX, tx_keys, 4, 10, 0x1100)
    for n in range(12):
        run.droppable = False
        run.reg_read(0x00, tag=n)
        run.droppable = True
        run.burst(ATX, tx_keys, 4, 10, 0x2000 + 0x100 * n)
    run.droppable = False
    run.wait_cycles("ctl", 200 * SLOT_CYCLES)
    hold_ready(run, 0, 1)
    run.port_waits_for_control(ATX)
    run.burst(ATX, tx_keys, 4, 40, 0x3000)
    run.drain_commands()
    run.wait_cycles(ATX, 2000)
    run.reg_read(counter("TX_FIFO_DROPS"), tag=0x40, capture=1, mask=MASK_DATA)
    run.drain_commands()
    run.sync()

    # block sources for the sweep at the end, with an FPM monitor each
    sweep = [run.conn_add(TX, 35, 351 + n, pm=PM_SOURCE, tag=0x48 + n) for n in range(len(SWEEP_BLOCK_ENDS))]
    run.drain_commands()
    run.sync()
    for n in range(len(sweep)):
        fpm_monitor(run, n, 35, 351 + n)
    sweep_keys = run.add_keys(ATX, [header_word(35, 351), header_word(35, 352), header_word(35, 351, 2),
                                    header_word(35, 352), header_word(35, 351), header_word(35, 352, 7)])

    # arx held: two responses wait, the rest are dropped and counted; transmit traffic keeps flowing
    hold_ready(run, 1, 0)
    run.port_waits_for_control(ATX)
    for n in range(6):
        run.reg_read(0x00, tag=0x50 + n, wait=False, droppable=n >= 2)
        run.burst(ATX, tx_keys, 4, 12, 0x4000 + 0x100 * n)
    run.burst(FRX, idle_key, 1, 150, 0x5000)
    run.control_waits_for_port(ATX)

    # first cells of the sweep sources, PTI 111 among them
    run.burst(ATX, sweep_keys, 6, 120, 0x4800)
    run.wait_cycles("ctl", 200 * SLOT_CYCLES - 80 * SLOT_CYCLES)
    hold_ready(run, 1, 1)
    run.port_waits_for_control(ATX)
    run.port_waits_for_control(FRX)
    run.burst(FRX, rx_keys, 4, 30, 0x6000)
    run.drain_commands()
    run.reg_read(counter("RSP_DROPS"), tag=0x60, capture=2, mask=MASK_DATA)
    run.reg_read(counter("CMD_DROPS"), tag=0x61)
    run.drain_commands()
    run.ctl(C_CHECK_SKIPS, (1 << 8) | (1 << 4) | 0)
    run.ctl(C_CHECK_SKIPS, (2 << 8) | (2 << 4) | 1)
    run.sync()
    victims = transmit_holds(run, sweep, sweep_keys)
    run.ctl(C_CHECK_SKIPS, (victims << 16) | (3 << 8) | (GROUP_HOLD << 4) | FTX)
    run.end()
    return run


def fpm_monitor(run, index, vpi, vci, size=0):
    run.ctl(C_FPM_MONITOR, (index << 40) | (size << 32) | (vpi << 16) | vci)


def hold_with_three(run, key, seed):
    """ftx held from an empty FIFO, then four cells and a slot of idle, so that atx_ready is low before the
    next cell. The first cell waits at the port and three hold places."""
    run.control_waits_for_port(ATX)
    hold_ready(run, 0, 0)
    run.port_waits_for_control(ATX)
    run.burst(ATX, key, 1, 4, seed)
    run.idle_bytes(ATX, 53)
    run.step(ATX, 64 * SLOT_CYCLES)


def transmit_holds(run, sweep, sweep_keys):
    """Six inserted cells against full-rate atx, then holds of ftx of 100 slots with certain drops, of 40 slots
    that may drop none, and of 82 slots with a block end in the last place."""
    run.group = GROUP_HOLD
    run.loose_fpm = True
    run.reg_write(counter("TX_FIFO_DROPS"), 0, tag=0x70)
    watched = run.conn_add(TX, 35, 350, pm=PM_SOURCE, tag=0x71)
    run.conn_add(RX, 36, 360, settings=E2E_END | LB_END, tag=0x72)
    run.drain_commands()
    run.sync()
    filler_key = run.add_keys(ATX, [header_word(30, 320)])
    watched_key = run.add_keys(ATX, [header_word(35, 350)])
    blocks = run.chip.directions[TX].blocks

    # watched connection, with an open block and AIS that a counted user cell would clear
    run.burst(ATX, watched_key, 1, 20, 0x7000)
    run.send(ATX, oam(35, 350, 5, OAM_AIS))
    run.idle_bytes(ATX, 3 * 53)
    run.sync()

    # six loopback turnarounds into ftx against atx at full rate, then the backlog drains
    run.ctl(C_BACKLOG_LIMIT, BACKLOG_SLOTS)
    run.port_waits_for_control(ATX)
    run.idle_bytes(FRX, 80)
    for n in range(6):
        run.send(FRX, oam(36, 360, 5, OAM_LB, [1, 0x5A, n]))
    drained = run.time[FRX] + 3 * SLOT_CYCLES
    probes = 0
    seed = 0x7600
    while probes < 24:
        probe = int(run.time[ATX] >= drained)
        run.send(ATX, user(35, 351 + seed % 2, seed), probe=probe)
        probes += probe
        seed += 1
    run.sync()

    # first hold of 100 slots, the block end in the eighth place
    run.flush(run.time[ATX])
    run.burst(ATX, sweep_keys, 1, 128 - 4 - SWEEP_BLOCK_ENDS[0] - blocks[sweep[0]].count, 0x7100)
    run.idle_bytes(ATX, 10 * 53)
    hold_with_three(run, sweep_keys, 0x7180)
    run.burst(ATX, sweep_keys, 1, SWEEP_BLOCK_ENDS[0], 0x7200)
    run.droppable = True
    run.burst(ATX, sweep_keys, 1, 1, 0x7280)
    run.droppable = False

    # The port and the nine places are now full until the hold ends, so these
    # cells are certainly dropped. The model never sees them.
    victims = 4
    for n in range(victims):
        run.send(ATX, user(35, 350, 0x7300 + n), model=False)
    run.conn_command(0x05, TX, watched, tag=0x73, mask=MASK_CTX_TICKS)
    run.conn_command(0x06, TX, watched, tag=0x74)
    run.conn_command(0x06, TX | 2, watched, tag=0x75)
    run.wait_cycles("ctl", 100 * SLOT_CYCLES)
    hold_ready(run, 0, 1)
    run.port_waits_for_control(ATX)
    run.idle_bytes(ATX, 10 * 53)

    # second hold once the FIFO has drained, with no cell dropped
    run.burst(ATX, sweep_keys + 1, 1, 8, 0x7400)
    run.control_waits_for_port(ATX)
    run.ctl(C_READY_SPAN, 1 << 32)
    hold_ready(run, 0, 0)
    run.port_waits_for_control(ATX)
    run.burst(ATX, sweep_keys + 1, 1, 16, 0x7500)
    run.step(ATX, (SECOND_HOLD_SLOTS - 3) * SLOT_CYCLES)
    run.wait_cycles("ctl", SECOND_HOLD_SLOTS * SLOT_CYCLES)
    hold_ready(run, 0, 1)
    run.wait_cycles("ctl", 12 * SLOT_CYCLES)
    run.ctl(C_READY_SPAN, READY_SPAN_CYCLES)
    run.idle_bytes(ATX, 10 * 53)

    # third hold, the block end in the ninth place
    run.flush(run.time[ATX])
    run.burst(ATX, sweep_keys + 1, 1, 128 - SWEEP_BLOCK_ENDS[1] - blocks[sweep[1]].count, 0x7800)
    run.idle_bytes(ATX, 10 * 53)
    hold_with_three(run, filler_key, 0x7880)
    run.burst(ATX, sweep_keys + 1, 1, SWEEP_BLOCK_ENDS[1], 0x7900)
    run.droppable = True
    run.burst(ATX, sweep_keys + 1, 1, 3, 0x7980)
    run.droppable = False
    run.wait_cycles("ctl", SWEEP_HOLD_SLOTS * SLOT_CYCLES)
    hold_ready(run, 0, 1)
    run.port_waits_for_control(ATX)

    # once the FIFO has drained, the next cell ends the block
    run.idle_bytes(ATX, 10 * 53)
    run.burst(ATX, sweep_keys + 1, 1, 2, 0x79C0)
    run.sync()
    run.reg_read(counter("LB_DROPS"), tag=0x76)
    run.reg_read(counter("TX_FIFO_DROPS"), tag=0x77, capture=3, mask=MASK_DATA)
    run.drain_commands()
    run.group = GROUP_STREAM
    run.loose_fpm = False
    return victims


@case
def fibre_cut():
    """512 receive connections lose continuity together: every LOC event and RDI cell must leave."""
    run = Case("fibre_cut", 250000)
    start(run, tick_slots=2000)
    run.built_slack = (0, None)
    run.event_slack = (0, 0)
    conns = []
    for n in range(512):
        conns.append(run.conn_add(RX, 3, 100 + n, settings=CC_SINK | EVENTS | RDI_GEN, tag=n & 0xFF))
    assert None not in conns
    assert run.conn_add(RX, 3, 100 + 512, tag=0x5A) is None
    run.reg_read(counter("ADD_REFUSED"), tag=0x5B)
    run.drain_commands()
    run.sync()
    for n in range(512):
        run.send(FRX, oam(3, 100 + n, 5, OAM_CC))
    run.sync()

    # transmit connections whose events meet the receive storm at the queue
    for n in range(TX_CUT_CONNECTIONS):
        run.conn_add(TX, 4, 100 + n, settings=CC_SINK | EVENTS, tag=0xE0 + n)
    run.drain_commands()
    run.sync()

    # the cut, with a short tick so the storm comes quickly
    run.reg_write(0x02, 24, tag=0xF0)
    run.wait_cycles(ATX, 10 * 24 * SLOT_CYCLES)
    run.reg_read(0x00, tag=0xF1)
    run.conn_command(0x05, RX, conns[0], tag=0xF2, mask=MASK_DATA)
    run.drain_commands()
    run.wait_cycles(ATX, 30 * 24 * SLOT_CYCLES)
    run.sync()
    run.conn_command(0x05, RX, conns[0], tag=0xF3, mask=MASK_CTX_TICKS)
    run.conn_command(0x05, RX, conns[511], tag=0xF5, mask=MASK_CTX_TICKS)
    # every RDI at least once; the count per connection is left open
    for key in list(run.built):
        run.built[key] = 1
    run.reg_read(counter("RSP_DROPS"), tag=0xF4)
    run.drain_commands()
    run.end(settle_cycles=1000000)
    return run



def traffic_keys(run, vpi):
    return (run.add_keys(FRX, [header_word(vpi, 200 + n) for n in range(5)]),
            run.add_keys(ATX, [header_word(vpi + 1, 300 + n) for n in range(5)]))


def lossy_burst(run, port, base, count, seed):
    run.droppable = True
    run.burst(port, base, 5, count, seed)
    run.droppable = False


def fill_transmit_fifo(run, keys, seed, group, capture):
    """ftx held past the 64 slots of atx_ready, so that user cells fill the transmit FIFO and overflow it."""
    run.reg_write(counter("TX_FIFO_DROPS"), 0, tag=0x70 + capture)
    run.drain_commands()
    run.sync()
    run.wait_cycles("ctl", 4 * SLOT_CYCLES)
    hold_ready(run, 0, 0)
    run.port_waits_for_control(ATX)
    run.group = group
    run.burst(ATX, keys, 5, TX_KEPT_CELLS, seed)
    lossy_burst(run, ATX, keys, FILL_CELLS - TX_KEPT_CELLS, seed + TX_KEPT_CELLS)
    run.wait_cycles("ctl", FILL_HOLD_SLOTS * SLOT_CYCLES)
    hold_ready(run, 0, 1)
    run.port_waits_for_control(ATX)

    # a last cell behind the drained FIFO closes the group, so the lost ones are counted at once
    run.wait_cycles(ATX, (TX_KEPT_CELLS + 3) * SLOT_CYCLES)
    run.burst(ATX, keys, 5, 1, seed + FILL_CELLS)
    run.group = GROUP_STREAM
    run.reg_read(counter("TX_FIFO_DROPS"), tag=0x78 + capture, capture=capture, mask=MASK_DATA)
    run.drain_commands()
    run.sync()
    run.ctl(C_CHECK_SKIPS, (capture << 8) | (group << 4) | FTX)


@case
def reset_mid():
    """Each reset alone in the middle of traffic, with an access as soon as it has ended."""
    run = Case("reset_mid", 900000)
    start(run)
    run.ctl(C_WINDOW_CHECK, 0)
    run.ctl(C_CHECK_MBIST, 0)
    run.runt_limit = {FTX: 4, ARX: 4}
    rx_keys, tx_keys = traffic_keys(run, 40)
    seed = 0x100000

    def next_seed():
        nonlocal seed
        seed += 0x1000
        return seed

    # chip reset at its minimum length
    run.reg_write(0x01, 2, tag=1)
    run.conn_add(RX, 40, 400, tag=2)
    run.drain_commands()
    run.sync()
    run.burst(FRX, rx_keys, 5, 4, next_seed())
    lossy_burst(run, FRX, rx_keys, 2, next_seed())
    run.burst(ATX, tx_keys, 5, 3, next_seed())
    lossy_burst(run, ATX, tx_keys, 3, next_seed())
    run.control_waits_for_port(FRX)
    run.control_waits_for_port(ATX)
    run.reset(16)
    run.port_waits_for_control(ATX)
    run.port_waits_for_control(FRX)

    # frx starts a cell as atx_ready rises, at the end of the table clear
    run.wait_ready(FRX)
    run.step(FRX, 530)
    run.burst(FRX, rx_keys, 5, 4, next_seed())
    run.reg_read(0x01, tag=3)
    run.conn_command(0x05, RX, 0, tag=4, mask=MASK_CTX_TICKS)
    run.burst(ATX, tx_keys, 5, 10, next_seed())
    run.burst(FRX, rx_keys, 5, 10, next_seed())
    run.drain_commands()
    run.sync()

    # receive port reset; frx starts a cell as soon as the response leaves arx
    run.burst(FRX, rx_keys, 5, 6, next_seed())
    run.port_waits_for_port(ATX, FRX)
    lossy_burst(run, FRX, rx_keys, 3, next_seed())
    run.command([0x09, 5, 0x01])
    run.wait_response_start(FRX, run.responses)
    # the response starts about 60 cycles after the command's last byte
    run.time[FRX] = max(run.time[FRX], run.time[ATX] + 60)
    run.burst(FRX, rx_keys, 5, 4, next_seed())
    run.reg_read(0x03, tag=6)
    run.drain_commands()
    run.port_waits_for_port(FRX, ATX)
    run.burst(FRX, rx_keys, 5, 10, next_seed())
    run.sync()

    # a cell that the frx reset cuts never leaves, and its last bytes after the reset are ignored
    run.partial(FRX, user(40, 209, next_seed()), 20)
    run.port_waits_for_port(ATX, FRX)
    run.command([0x09, 0x0D, 0x01])
    run.drain_commands()
    run.port_waits_for_port(FRX, ATX)
    run.stray_bytes(FRX, 33)
    run.burst(FRX, rx_keys, 5, 6, next_seed())
    run.sync()

    # atx reset from its own command; the next cell waits for atx_ready
    run.burst(ATX, tx_keys, 5, 6, next_seed())
    run.command([0x09, 7, 0x04])
    run.idle_bytes(ATX, 40)
    run.reg_read(0x00, tag=8, wait=False)
    run.burst(ATX, tx_keys, 5, 10, next_seed())
    run.drain_commands()
    run.sync()

    # transmit port resets cut the cell in transfer
    run.burst(ATX, tx_keys, 5, 3, next_seed())
    lossy_burst(run, ATX, tx_keys, 4, next_seed())
    run.command([0x09, 9, 0x02])
    lossy_burst(run, ATX, tx_keys, 4, next_seed())
    run.burst(ATX, tx_keys, 5, 10, next_seed())
    run.drain_commands()
    run.sync()
    run.burst(FRX, rx_keys, 5, 6, next_seed())
    run.port_waits_for_port(ATX, FRX)
    lossy_burst(run, FRX, rx_keys, 8, next_seed())
    # a slot of margin, so the last whole cell has left arx before the reset cuts the next one
    run.idle_bytes(ATX, 53)
    run.command([0x09, 10, 0x08])
    run.reg_read(0x00, tag=11)
    run.drain_commands()
    run.port_waits_for_port(FRX, ATX)
    run.burst(FRX, rx_keys, 5, 10, next_seed())
    run.sync()

    # memory BIST in the middle of traffic and of the scan's bank accesses, then traffic again
    run.reg_write(0x01, 3, tag=12)
    run.reg_write(0x02, 24, tag=12)
    run.conn_add(TX, 41, 410, tag=13)
    for n in range(16):
        run.conn_add(RX, 42, 420 + n, tag=13)
        run.conn_add(TX, 43, 430 + n, tag=13)
    run.drain_commands()
    run.sync()
    run.burst(FRX, rx_keys, 5, 4, next_seed())
    lossy_burst(run, FRX, rx_keys, 2, next_seed())
    run.burst(ATX, tx_keys, 5, 3, next_seed())
    lossy_burst(run, ATX, tx_keys, 3, next_seed())
    run.control_waits_for_port(FRX)
    run.control_waits_for_port(ATX)
    run.ctl(C_MBIST, 8)
    lossy_burst(run, FRX, rx_keys, 90, next_seed())
    run.ctl(C_WAIT_MBIST, 0)
    run.ctl(C_CHECK_MBIST, 2)
    run.time["ctl"] += 5800
    run.chip.reset()
    run.chip.cycles = run.time["ctl"]
    run.chip.next_tick = run.chip.cycles + 1458 * SLOT_CYCLES
    run.chip.tick_start = run.chip.cycles
    run.port_waits_for_control(ATX)
    run.reg_read(0x01, tag=14)
    run.conn_command(0x05, TX, 0, tag=15)
    run.burst(ATX, tx_keys, 5, 10, next_seed())
    run.burst(FRX, rx_keys, 5, 10, next_seed())
    run.drain_commands()
    run.sync()

    # capture clocks on the idle chip
    # Every clock gate is open in test mode, and a counter without an event
    # loads its own value, so the settings and counters read the same
    # afterwards. The cell counters are left out, because the cells lost
    # around memory BIST leave them unknown to the model.
    run.wait_cycles("ctl", 4 * SLOT_CYCLES)
    run.ctl(C_TEST_MODE, 1)
    run.wait_cycles("ctl", 8)
    run.ctl(C_TEST_MODE, 0)
    run.wait_cycles("ctl", 8)
    run.port_waits_for_control(ATX)
    for address in [0x01, 0x02] + list(range(counter("RX_FIFO_DROPS"), counter("LB_DROPS") + 1)):
        run.reg_read(address, tag=17)
    run.drain_commands()
    run.sync()

    # rst_n in test mode, in the middle of traffic, reaches every reset
    # directly; a functional reset follows
    lossy_burst(run, FRX, rx_keys, 8, next_seed())
    lossy_burst(run, ATX, tx_keys, 8, next_seed())
    run.wait_cycles("ctl", 4 * SLOT_CYCLES)
    run.ctl(C_TEST_MODE, 1)
    run.reset(16)
    run.ctl(C_TEST_MODE, 0)
    run.reset(16)
    run.port_waits_for_control(ATX)
    run.port_waits_for_control(FRX)
    run.wait_ready(FRX)
    run.reg_read(0x01, tag=16)
    run.burst(ATX, tx_keys, 5, 4, next_seed())
    run.burst(FRX, rx_keys, 5, 4, next_seed())
    run.drain_commands()
    run.sync()
    run.end()
    return run


@case
def reset_min():
    """Chip and receive port resets at their minimum length, swept across every cycle of a cell transfer."""
    run = Case("reset_min", 900000)
    start(run)
    run.ctl(C_WINDOW_CHECK, 0)
    run.runt_limit = {FTX: 40, ARX: 40}
    rx_keys, tx_keys = traffic_keys(run, 50)
    rng = random.Random(11)
    seed = 0x200000
    run.set_ppm(ATX, 17)
    run.set_ppm(FRX, -13)

    # rst_n for 16 cycles at each of the first 45 core cycles after a cell's
    # last byte, which takes in the crossing and the whole hand-off
    for step in range(45):
        seed += 0x100
        run.burst(FRX, rx_keys, 5, 2, seed)
        run.burst(ATX, tx_keys, 5, 2, seed + 0x40)
        run.idle_bytes(FRX, 150)
        run.idle_bytes(ATX, 150)
        lossy_burst(run, FRX, rx_keys, 1, seed + 0x20)
        lossy_burst(run, ATX, tx_keys, 1, seed + 0x60)
        run.control_waits_for_port(FRX)
        run.control_waits_for_port(ATX)
        run.wait_cycles("ctl", step)
        run.reset(16, offset_ps=(step * 2857 + rng.randrange(1000)) % 8573)
        lossy_burst(run, FRX, rx_keys, 9, seed + 0x80)
        lossy_burst(run, ATX, tx_keys, 3, seed + 0xC0)
        run.port_waits_for_control(FRX)
        run.port_waits_for_control(ATX)
        run.wait_cycles(FRX, 400)
        run.sync()

    # PORT_RESET of frx at every other byte of a cell
    for step in range(27):
        seed += 0x100
        run.burst(FRX, rx_keys, 5, 2, seed)
        run.port_waits_for_port(ATX, FRX)
        lossy_burst(run, FRX, rx_keys, 6, seed + 0x40)
        run.phase(ATX, 2858)
        run.idle_bytes(ATX, 2 * step)
        run.command([0x09, step, 0x01])
        run.drain_commands()
        run.port_waits_for_port(FRX, ATX)
        run.burst(FRX, rx_keys, 5, 2, seed + 0x80)
        run.sync()

    # PORT_RESET of frx at each core cycle from shortly before the last byte
    # of a cell to past the end of its hand-off. The command ends offset
    # bytes after the cell's first byte, or the cell starts offset bytes
    # after the command's first byte. Both receive clocks run at nominal rate
    # here, so the offsets step by exactly a byte time. Each offset is taken
    # three times, half a core cycle apart, and five times where the two
    # orders meet, so that the reset falls in each core cycle.
    run.set_ppm(FRX, 0)
    run.set_ppm(ATX, 0)
    victim_seed = 0x280000
    run.sync()
    offsets = [(True, count) for count in range(10, -1, -1)] + [(False, count) for count in range(22)]
    for command_first, offset in [item for item in offsets for _ in range(3 if item[1] > 1 else 5)]:
        victim_seed += 0x10
        run.phase(FRX, 4287)
        run.droppable = True
        if command_first:
            run.port_waits_for_port(FRX, ATX)
            run.command([0x09, 0x50, 0x01], wait=False)
            run.idle_bytes(FRX, offset)
            run.send(FRX, user(50, 290, victim_seed + 2))
        else:
            run.port_waits_for_port(ATX, FRX)
            run.send(FRX, user(50, 290, victim_seed + 2))
            run.idle_bytes(ATX, offset)
            run.command([0x09, 0x50, 0x01], wait=False)
        run.droppable = False
        run.drain_commands()
        run.port_waits_for_port(FRX, ATX)
        run.burst(FRX, rx_keys, 5, 2, victim_seed + 4)
        run.sync()
    run.set_ppm(ATX, 17)
    run.set_ppm(FRX, -13)

    # PORT_RESET of atx, the next cell cut at a different byte each time
    for step in range(14):
        seed += 0x100
        run.burst(ATX, tx_keys, 5, 2, seed)
        run.command([0x09, 0x40 + step, 0x04])
        run.idle_bytes(ATX, 3 * step)
        lossy_burst(run, ATX, tx_keys, 1, seed + 0x40)
        run.drain_commands()
        run.burst(ATX, tx_keys, 5, 2, seed + 0x80)
        run.sync()
    run.reg_read(0x03, tag=0x70)
    run.drain_commands()
    run.end()
    return run


@case
def reset_together():
    """Resets that meet: all four ports at once, rst_n during a port reset or MBIST, transmit resets swept, and
    the transmit FIFO filled before and after them."""
    run = Case("reset_together", 900000)
    start(run)
    run.ctl(C_WINDOW_CHECK, 0)
    run.runt_limit = {FTX: 40, ARX: 20}
    rx_keys, tx_keys = traffic_keys(run, 60)
    seed = 0x300000

    # a full transmit FIFO before any port reset, as the reference
    fill_transmit_fifo(run, tx_keys, 0x3F0000, 4, 1)

    # every port at once
    run.burst(FRX, rx_keys, 5, 6, seed)
    run.burst(ATX, tx_keys, 5, 3, seed + 0x40)
    lossy_burst(run, ATX, tx_keys, 3, seed + 0x80)
    run.port_waits_for_port(FRX, ATX)
    lossy_burst(run, FRX, rx_keys, 8, seed + 0xC0)
    run.idle_bytes(ATX, 53)
    run.command([0x09, 1, 0x0F])
    run.drain_commands()
    run.reg_read(0x03, tag=2)
    run.drain_commands()
    run.port_waits_for_port(FRX, ATX)
    run.burst(FRX, rx_keys, 5, 8, seed + 0x100)
    run.burst(ATX, tx_keys, 5, 8, seed + 0x140)
    run.idle_bytes(FRX, 300)
    run.sync()

    # rst_n at every third cycle of a port reset and past its end
    for step in range(21):
        seed += 0x1000
        run.idle_bytes(FRX, 200)
        lossy_burst(run, FRX, rx_keys, 2, seed)
        run.command([0x09, 0x10 + step, 0x05], droppable=True)
        run.control_waits_for_port(ATX)
        run.wait_cycles("ctl", 3 * step)
        run.reset(16)
        lossy_burst(run, FRX, rx_keys, 12, seed + 0x40)
        run.port_waits_for_control(ATX)
        run.wait_cycles(ATX, 700)
        run.reg_read(0x00, tag=0x20 + step)
        run.drain_commands()
        run.port_waits_for_port(FRX, ATX)
        run.burst(FRX, rx_keys, 5, 3, seed + 0x80)
        run.idle_bytes(FRX, 300)
        run.sync()

    # ftx and arx reset at a different byte of the cell in transfer
    # Hold the ftx cells back with ftx_ready and release them ahead of the
    # command, so that the reset meets a cell in transfer at the pin. Without
    # the backlog the command's own latency lets every cell finish first.
    run.ctl(C_RESTART_LIMIT, RESTART_LIMIT_CYCLES)
    for step in range(8):
        seed += 0x1000
        run.control_waits_for_port(ATX)
        hold_ready(run, 0, 0)
        run.port_waits_for_control(ATX)
        run.burst(ATX, tx_keys, 5, 2, seed)
        lossy_burst(run, ATX, tx_keys, 3, seed + 0x40)
        run.control_waits_for_port(ATX)
        hold_ready(run, 0, 1)
        run.port_waits_for_control(ATX)
        run.idle_bytes(ATX, 53 + 7 * step)
        run.command([0x09, 0x30 + step, 0x02])
        lossy_burst(run, ATX, tx_keys, 2, seed + 0x80)
        run.drain_commands()
        run.burst(ATX, tx_keys, 5, 2, seed + 0xC0)
        run.sync()
        run.burst(FRX, rx_keys, 5, 2, seed + 0x100)
        run.port_waits_for_port(ATX, FRX)
        lossy_burst(run, FRX, rx_keys, 4, seed + 0x140)
        run.idle_bytes(ATX, 53 + 7 * step)
        run.command([0x09, 0x38 + step, 0x08])
        run.drain_commands()
        run.port_waits_for_port(FRX, ATX)
        run.burst(FRX, rx_keys, 5, 2, seed + 0x180)
        run.sync()

    # ftx reset with cells waiting behind the one cut at the pin
    # Three cells are held back by ftx_ready and the command follows them.
    # ftx_ready is released 6 cycles later at each step, so the reset meets
    # the backlog at a different byte. The cells around the reset may be
    # lost, and the next waiting cell must start within the restart limit.
    for step, release in enumerate(RESTART_SWEEP):
        seed += 0x1000
        run.control_waits_for_port(ATX)
        hold_ready(run, 0, 0)
        run.port_waits_for_control(ATX)
        lossy_burst(run, ATX, tx_keys, 3, seed)
        run.control_waits_for_port(ATX)
        run.wait_cycles("ctl", release)
        hold_ready(run, 0, 1)
        run.command([0x09, 0x60 + step, 0x02])
        lossy_burst(run, ATX, tx_keys, 2, seed + 0x40)
        run.drain_commands()
        run.burst(ATX, tx_keys, 5, 2, seed + 0x80)
        run.wait_cycles(ATX, 300)
        run.sync()
    run.ctl(C_RESTART_LIMIT, 0)

    # every place that a cut cell held has come back
    fill_transmit_fifo(run, tx_keys, 0x3F1000, 5, 2)
    run.ctl(C_SAME_CAPTURE, (1 << 8) | 2)

    # rst_n in the middle of memory BIST ends it without mbist_done
    run.wait_cycles("ctl", 1000)
    run.ctl(C_MBIST, 8)
    run.wait_cycles("ctl", 1500)
    run.reset(16)
    run.wait_cycles("ctl", 1500)
    run.ctl(C_CHECK_MBIST, 0)
    run.ctl(C_MBIST, 8)
    run.ctl(C_WAIT_MBIST, 0)
    run.ctl(C_CHECK_MBIST, 2)
    run.wait_cycles("ctl", 1000)
    run.ctl(C_MBIST, 8)
    run.wait_cycles("ctl", 100)
    run.ctl(C_CHECK_MBIST, 0)
    run.ctl(C_WAIT_MBIST, 0)
    run.ctl(C_CHECK_MBIST, 2)
    run.wait_cycles("ctl", 1000)
    run.reset(16)
    run.wait_cycles("ctl", 1500)
    run.ctl(C_CHECK_MBIST, 0)
    run.port_waits_for_control(ATX)
    run.port_waits_for_control(FRX)
    run.reg_read(0x03, tag=0x50)
    run.burst(FRX, rx_keys, 5, 4, seed + 0x200)
    run.burst(ATX, tx_keys, 5, 4, seed + 0x240)
    run.drain_commands()
    run.sync()
    run.end()
    return run


# Alarm event stamps of layout revision 2. Each loopback that returns leaves
# one event, and nothing follows it, so these runs use loopbacks to place
# events. The bench keeps the tick count at the pins and checks every event.

# Keys of known connection numbers under fold 0: the first in the scan (set
# 0, connection 0) and two late in it (set 240, connections 480 and 481,
# visited about 1,450 cycles into a tick).
EARLY_KEY = (5, 0x0104)
LATE_KEY = (242, 0x0200)
LATER_KEY = (242, 0x0301)

# Ticks of 25 and 26 slots are not a whole number of arx_clk periods, so
# successive tick starts meet the forwarded clock at each of its phases.
EDGE_SLOTS = 25
RESET_SLOTS = (24, 25, 26)

# Four responses fill the arx port, the builder and both places of the
# response queue while arx_ready is low, and an event offered then waits.
HELD_RESPONSES = 4
HELD_FROM = 1000

# Cycles before a tick start at which arx_ready first rises in a sweep, so
# that a waiting event is taken about then (with the RTL of layout revision
# 2 at its own depth). The bench moves each later release by the stamps that
# it has seen, so the takes gather at the tick start, whatever the drain.
SWEEP_RELEASE = 146
EDGE_STEPS = 15
RESET_STEPS = 12
MBIST_STEPS = 3

# Cycles from a tick start to the first byte of a command on atx, one
# more at each step, so that its response is pushed before, in and after the
# cycle in which the first connection's event is taken.
PUSH_FIRST = -93
PUSH_STEPS = 9
PUSH_TAG = 0xD0


def stamp_start(run, tick_slots):
    """Chip reset released 4 ns after a clock edge, so that its edge 1 is certain; ID and TICK_SLOTS."""
    run.reset(20, offset_ps=4000)
    run.wait_cycles("ctl", 1500)
    run.sync()
    run.reg_read(0x00, tag=0x01)
    run.reg_write(0x02, tick_slots, tag=0x02)
    run.drain_commands()
    run.sync()


def event_key(direction, code, conn):
    return (((direction << 4) | code) << 16) | conn


def loopback_return(run, direction, conn, key, tag):
    """A LOOPBACK and its returned cell, which sets lb_done; the event goes at the connection's next scan visit."""
    port = FRX if direction == RX else ATX
    run.port_waits_for_control(ATX)
    run.conn_command(0x08, direction, conn, [tag >> 8, tag & 0xFF], tag=0x30)
    run.drain_commands()
    if port == FRX:
        run.port_waits_for_port(FRX, ATX)
    run.send(port, oam(key[0], key[1], 5, OAM_LB, [0, tag >> 8, tag & 0xFF]))
    run.control_waits_for_port(port)


def held_take(run, release, swept=False):
    """arx_ready low from 1,000 cycles into the tick in progress, with four responses waiting, so an event of
    connection 480 waits from its scan visit; arx_ready rises release cycles before the next tick start, or that
    and the sweep's lead."""
    run.tick_wait_in(HELD_FROM)
    hold_ready(run, 1, 0)
    run.port_waits_for_control(ATX)
    for n in range(HELD_RESPONSES):
        run.reg_read(0x00, tag=0x90 + n, wait=False)
    run.control_waits_for_port(ATX)
    if swept:
        run.tick_wait_swept(-release, release + 200)
    else:
        run.tick_wait(-release, release + 200)
    hold_ready(run, 1, 1)
    run.drain_commands()
    run.sync()


@case
def stamp_tick_edges():
    """An event held behind a full response queue and released onto arx so that it is taken next to a tick start,
    at each phase of arx_clk; then a response pushed before, in and after the cycle of a take."""
    run = Case("stamp_tick_edges", 200000)
    stamp_start(run, EDGE_SLOTS)
    late = run.conn_add(RX, *LATE_KEY, settings=E2E_END | EVENTS)
    pushed = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS)
    assert (late, pushed) == (480, 0)
    run.drain_commands()
    run.sync()
    run.ctl(C_EDGE_SWEEP, event_key(RX, EVT_LB_RETURN, late))
    run.ctl(C_PUSH_SWEEP, (PUSH_STEPS << 32) | (PUSH_TAG << 24) | event_key(RX, EVT_LB_RETURN, pushed))

    # one step a tick, so the tick starts meet each phase of arx_clk in turn
    run.tick_wait(200, 0)
    tag = 0x100
    for _ in range(EDGE_STEPS):
        loopback_return(run, RX, late, LATE_KEY, tag)
        held_take(run, SWEEP_RELEASE, swept=True)
        tag += 1

    # a command a cycle later at each step against the take at the first connection's scan visit
    run.tick_wait(300, 0)
    for step in range(PUSH_STEPS):
        loopback_return(run, RX, pushed, EARLY_KEY, tag)
        tag += 1
        run.tick_align(ATX, PUSH_FIRST + step, 400)
        run.reg_read(0x00, tag=PUSH_TAG + step)
        run.drain_commands()
        run.sync()
    run.end()
    return run


@case
def stamp_after_reset():
    """Ticks 1 and 2 after a chip reset and after memory BIST, with ticks of 24, 25 and 26 slots: an event taken
    freely at its scan visit in tick 1, and one held so that it is taken next to the start of tick 2."""
    run = Case("stamp_after_reset", 300000)
    stamp_start(run, 24)
    run.ctl(C_WINDOW_CHECK, 0)
    run.ctl(C_EDGE_SWEEP, event_key(RX, EVT_LB_RETURN, 480))
    tag = 0x400
    steps = [(False, RESET_SLOTS[step % 3]) for step in range(RESET_STEPS)]
    steps += [(True, RESET_SLOTS[step % 3]) for step in range(MBIST_STEPS)]
    for mbist, slots in steps:
        run.control_waits_for_port(ATX)
        run.control_waits_for_port(FRX)
        if mbist:
            run.ctl(C_MBIST, 8)
            run.ctl(C_WAIT_MBIST, 0)
            run.ctl(C_CHECK_MBIST, 2)
            run.time["ctl"] += 5800
            run.chip.reset()
            run.chip.cycles = run.time["ctl"]
            run.chip.next_tick = run.chip.cycles + 1458 * SLOT_CYCLES
            run.chip.tick_start = run.chip.cycles
        else:
            run.reset(20, offset_ps=4000)
        run.port_waits_for_control(ATX)
        run.port_waits_for_control(FRX)

        # in tick 0: the tick length, the connections and their loopbacks, returned at once
        run.wait_ready(ATX)
        run.reg_write(0x02, slots, tag=0x03)
        early = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS, tag=0x04)
        late = run.conn_add(RX, *LATE_KEY, settings=E2E_END | EVENTS, tag=0x05)
        assert (early, late) == (0, 480)
        for conn, key in ((early, EARLY_KEY), (late, LATE_KEY)):
            loopback_return(run, RX, conn, key, tag)
            tag += 1

        # the early event leaves at its visit in tick 1; the late one waits at a full queue from its visit
        run.tick_wait(HELD_FROM, 0)
        hold_ready(run, 1, 0)
        run.port_waits_for_control(ATX)
        for n in range(HELD_RESPONSES):
            run.reg_read(0x00, tag=0x90 + n, wait=False)
        run.control_waits_for_port(ATX)
        run.tick_wait_swept(-SWEEP_RELEASE, SWEEP_RELEASE + 50)
        hold_ready(run, 1, 1)
        run.drain_commands()
        run.sync()

        # the event leaves a slot after the last response
        run.wait_cycles("ctl", 2 * SLOT_CYCLES)
    run.end()
    return run


@case
def stamp_both_directions():
    """The same connection number in both directions with a loopback returned in each: two rounds taken at the
    scans' visits, then four held behind a full queue, so that both directions offer an event in the cycle in
    which the queue frees."""
    run = Case("stamp_both_directions", 200000)
    stamp_start(run, 24)
    conns = [run.conn_add(direction, *LATE_KEY, settings=E2E_END | EVENTS) for direction in (RX, TX)]
    assert conns == [480, 480]
    run.drain_commands()
    run.sync()
    run.ctl(C_BOTH_DIRECTIONS, 6)
    run.tick_wait(200, 0)
    tag = 0x200
    for release in (None, None, 460, 445, 430, 415):
        for direction in (RX, TX):
            loopback_return(run, direction, 480, LATE_KEY, tag)
            tag += 1
        if release is None:
            run.tick_wait(200, 400)
        else:
            held_take(run, release)
    run.wait_cycles("ctl", 2 * 24 * SLOT_CYCLES)
    run.sync()
    run.end()
    return run


@case
def stamp_held():
    """Events that wait for arx: a transmit LOC and, a tick later, a receive AIS declared while arx_ready is low with
    the response queue full, released three ticks after the AIS; then a loopback whose event waits behind a run of
    responses across a tick start."""
    run = Case("stamp_held", 250000)
    stamp_start(run, 24)
    tick = 24 * SLOT_CYCLES
    ais = run.conn_add(RX, 9, 90, settings=E2E_END | EVENTS)
    loc = run.conn_add(TX, 9, 91, settings=CC_SINK | EVENTS)
    returned = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS)
    run.drain_commands()
    run.sync()

    # continuity on the transmit connection stops early in a tick, so LOC is declared three ticks later
    run.tick_wait(400, 0)
    run.port_waits_for_control(ATX)
    for n in range(3):
        run.send(ATX, oam(9, 91, 5, OAM_CC))
        run.idle_bytes(ATX, 200)
    run.control_waits_for_port(ATX)

    # arx held from the tick before the LOC, with one response more than the port, the builder and the queue keep
    run.tick_wait(-500, tick)
    hold_ready(run, 1, 0)
    run.port_waits_for_control(ATX)
    for n in range(HELD_RESPONSES + 1):
        run.reg_read(0x00, tag=0xA0 + n, wait=False, droppable=n == HELD_RESPONSES)
    run.control_waits_for_port(ATX)

    # AIS on the receive connection a tick after the LOC, then arx released three ticks later
    run.tick_wait(300, 2 * tick)
    run.port_waits_for_control(FRX)
    run.send(FRX, oam(9, 90, 5, OAM_AIS))
    run.control_waits_for_port(FRX)
    run.tick_wait(900, 2 * tick)
    hold_ready(run, 1, 1)
    run.drain_commands()
    run.sync()

    # AIS clears three ticks after its cell; a CC cell clears the LOC
    run.wait_cycles(ATX, 4 * tick)
    run.send(ATX, oam(9, 91, 5, OAM_CC))
    run.wait_cycles(ATX, 2 * tick)
    run.sync()

    # responses back to back on atx from before a tick start to after it, with a loopback waiting
    run.tick_wait(300, 0)
    loopback_return(run, RX, returned, EARLY_KEY, 0x300)
    run.tick_wait(-6 * SLOT_CYCLES, 8 * SLOT_CYCLES)
    run.port_waits_for_control(ATX)
    for n in range(10):
        run.reg_read(0x00, tag=0xB0 + n)
    run.drain_commands()
    run.sync()
    run.reg_read(counter("RSP_DROPS"), tag=0xBF, capture=1, mask=MASK_DATA)
    run.drain_commands()
    run.ctl(C_CHECK_SKIPS, (1 << 8) | (2 << 4) | ARX)
    run.end()
    return run


@case
def stamp_wrap():
    """256 ticks of 24 slots: events taken at their scan visits in ticks 252 to 255, then in tick 255 two held
    behind a full queue and released 146 cycles before tick 256 starts, so that the first is taken about then."""
    run = Case("stamp_wrap", 600000)
    stamp_start(run, 24)
    early = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS)
    late = run.conn_add(RX, *LATE_KEY, settings=E2E_END | EVENTS)
    later = run.conn_add(RX, *LATER_KEY, settings=E2E_END | EVENTS)
    assert (early, late, later) == (0, 480, 481)
    run.drain_commands()
    run.sync()
    run.ctl(C_WRAP_CHECK, 1)

    run.tick_wait_at(252, 200)
    run.port_waits_for_control(FRX)
    run.port_waits_for_control(ATX)
    tag = 0x500
    for tick in (252, 253, 254):
        loopback_return(run, RX, later, LATER_KEY, tag)
        tag += 1
        if tick == 254:
            loopback_return(run, RX, early, EARLY_KEY, tag)
            tag += 1
        run.tick_wait(200, 400)

    # in tick 255 the first connection's event leaves at its visit, and 480 and 481 wait behind a full queue
    for number, key in ((late, LATE_KEY), (later, LATER_KEY)):
        loopback_return(run, RX, number, key, tag)
        tag += 1
    held_take(run, SWEEP_RELEASE)
    run.wait_cycles("ctl", 2 * 24 * SLOT_CYCLES)
    run.sync()
    run.reg_read(0x00, tag=0x5F)
    run.drain_commands()
    run.end()
    return run


CASES.update(SCAN_CASES)
CASES.update(PORT_CASES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    for name, builder in CASES.items():
        if options.only and name not in options.only:
            continue
        run = builder()
        cycles = run.write(options.out)
        print(f"{name}: about {cycles / 1000:.0f} k core cycles, "
              f"{len(run.stim[FRX])} + {len(run.stim[ATX])} stimulus records, "
              f"{len(run.expected[FTX])} + {len(run.expected[ARX])} expected entries")


if __name__ == "__main__":
    main()
