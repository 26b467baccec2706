"""Stimulus and expected-result writer for one testbench run, driven through the reference model."""

import os

from oam_model import RX, TX, SLOT_CYCLES, Chip, config_cell, oam_cell, user_cell, header_word

GENERATOR = "model/make_cases.py"
FRX = 0
ATX = 1
FTX = 0
ARX = 1

# stimulus ops
S_END, S_CELL, S_BURST, S_IDLE_BYTES, S_WAIT_RSP, S_WAIT_FLAG, S_SET_FLAG, S_TRUNC, S_WAIT_CYCLES, S_SET_PPM, \
    S_PHASE, S_STRAY, S_ALIGN, S_WAIT_READY, S_WAIT_RSP_START, S_GAPS_ON, S_GAPS_OFF, S_TICK_ALIGN, S_REST = range(19)

# control ops
C_END, C_WAIT_CYCLES, C_RESET, C_MBIST, C_WAIT_MBIST, C_SET_READY, C_WAIT_FLAG, C_SET_FLAG, C_SLOT_WINDOW, \
    C_RUNT_LIMIT = range(10)
C_WATCHDOG, C_WINDOW_CHECK, C_CHECK_SKIPS, C_FIGURES = range(11, 15)
C_CHECK_MBIST = 0x11
C_MARK = 0x12
C_LATENCY_CHECK = 0x13
C_RESPONSE_LIMIT = 0x14
C_TEST_MODE = 0x15
C_RESTART_LIMIT = 0x16
C_SAME_CAPTURE = 0x1C
C_BACKLOG_LIMIT = 0x17
C_READY_SPAN = 0x18
C_FPM_MONITOR = 0x19
C_TICK_WAIT = 0x1A
C_EDGE_SWEEP = 0x1B
C_PUSH_SWEEP = 0x1D
C_BOTH_DIRECTIONS = 0x1E
C_WRAP_CHECK = 0x1F
MARK_LOAD_FROM, MARK_LOAD_TO, MARK_IDLE_FROM, MARK_IDLE_TO = range(4)

KIND_BURST = 0x10
KIND_END = 0xEE
END_FLAGS = (4094, 4095)

GROUP_STREAM = 1
GROUP_RESPONSE = 2
GROUP_HOLD = 4

BYTE_CYCLES = 1.5
CELL_CYCLES = 53 * BYTE_CYCLES


def payload_mask(*byte_indices):
    mask = 0
    for n in byte_indices:
        mask |= 0xFF << (80 - 8 * n)
    return mask


MASK_CTX_TICKS = payload_mask(5, 6, 7, 8)
MASK_STAMP = payload_mask(5)
MASK_DATA = payload_mask(3, 4, 5, 6, 7, 8, 9, 10)
MASK_FPM_COUNTS = payload_mask(1, 2, 3, 4, 5)


class GapPattern:
    """Gaps in valid drawn for each 53-byte cell, exactly as the bench draws them."""

    def __init__(self, seed, least, most, longest):
        assert 0 < seed <= 0xFFFFFFFF and 1 <= least <= most <= 255 and 1 <= longest <= 255
        self.state = seed
        self.least = least
        self.most = most
        self.longest = longest
        self.total = 0
        self.cells = 0
        self.first = 0
        self.last = 0
        self.odd = 0

    def next(self):
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return state

    def draw(self):
        """Idle byte times before each byte of the next cell."""
        gaps = [0] * 53
        count = self.least + self.next() % (self.most - self.least + 1)
        for _ in range(count):
            draw = self.next()
            length = 1 + (draw >> 8) % self.longest
            gaps[draw % 53] += length
            self.total += length
        self.cells += 1
        self.first += gaps[0] > 0
        self.last += gaps[52] > 0
        self.odd += sum(gaps[1:]) % 2
        return gaps


class Case:
    def __init__(self, name, watchdog_cycles):
        self.name = name
        self.chip = Chip()
        self.stim = {FRX: [], ATX: []}
        self.control = [(C_WATCHDOG << 56) | watchdog_cycles]
        self.keys = {FRX: [], ATX: []}
        self.expected = {FTX: [], ARX: []}
        self.time = {FRX: 0.0, ATX: 0.0, "ctl": 0.0}
        self.responses = 0
        self.response_times = []
        self.next_flag = 0
        self.droppable = False
        self.group = GROUP_STREAM
        self.loose_fpm = False
        self.fpm_groups = {}
        self.pending = []
        self.sequence = 0
        self.open_burst = {FTX: None, ARX: None}
        self.burst_count = 0
        self.built = {}
        self.built_slack = (0, 0)
        self.events = {}
        self.event_slack = (0, 0)
        self.runt_limit = {FTX: 0, ARX: 0}
        self.gaps = {FRX: None, ATX: None}
        self.cells_sent = {FRX: 0, ATX: 0}
        self.windows = []

    # time keeping: cell effects wait in a queue and reach the model in time order
    def now(self):
        return max(self.time.values())

    def step(self, port, cycles):
        self.time[port] += cycles

    def schedule(self, moment, action):
        self.pending.append((moment, len(self.pending) + self.sequence, action))

    def flush(self, upto=None):
        self.pending.sort(key=lambda item: (item[0], item[1]))
        keep = []
        for moment, order, action in self.pending:
            if upto is not None and moment > upto:
                keep.append((moment, order, action))
                continue
            self.chip.advance(moment)
            action()
            self.collect()
        self.sequence += len(self.pending)
        self.pending = keep
        if upto is not None:
            self.chip.advance(upto)
        self.collect()

    def flag(self):
        flag = self.next_flag
        self.next_flag += 1
        assert self.next_flag < END_FLAGS[0]
        return flag

    def sync(self):
        """Barrier between both ports and the control stream."""
        flags = [self.flag() for _ in range(3)]
        self.stim[FRX].append(self.stim_op(S_SET_FLAG, flags[0]))
        self.stim[ATX].append(self.stim_op(S_SET_FLAG, flags[1]))
        self.control.append((C_SET_FLAG << 56) | flags[2])
        for flag in flags:
            self.stim[FRX].append(self.stim_op(S_WAIT_FLAG, flag))
            self.stim[ATX].append(self.stim_op(S_WAIT_FLAG, flag))
            self.control.append((C_WAIT_FLAG << 56) | flag)
        moment = self.now()
        for port in self.time:
            self.time[port] = moment
        self.flush(moment)

    def port_waits_for_control(self, port):
        flag = self.flag()
        self.control.append((C_SET_FLAG << 56) | flag)
        self.stim[port].append(self.stim_op(S_WAIT_FLAG, flag))
        self.time[port] = max(self.time[port], self.time["ctl"])

    def control_waits_for_port(self, port):
        flag = self.flag()
        self.stim[port].append(self.stim_op(S_SET_FLAG, flag))
        self.control.append((C_WAIT_FLAG << 56) | flag)
        self.time["ctl"] = max(self.time["ctl"], self.time[port])

    def port_waits_for_port(self, waiting, port):
        flag = self.flag()
        self.stim[port].append(self.stim_op(S_SET_FLAG, flag))
        self.stim[waiting].append(self.stim_op(S_WAIT_FLAG, flag))
        self.time[waiting] = max(self.time[waiting], self.time[port])

    # records
    @staticmethod
    def stim_op(op, arg=0, desc=None, pre_gap=0, mid_pos=0, mid_len=0, probe=0, timed=0):
        value = desc if desc is not None else arg & 0xFFFFFFFF
        return (op << 152) | (pre_gap << 144) | (mid_pos << 138) | (mid_len << 132) | (timed << 129) | \
            (probe << 128) | value

    def ctl(self, op, arg=0):
        self.control.append((op << 56) | arg)

    # outputs of the model into expectations
    def collect(self):
        for direction in (RX, TX):
            port = ARX if direction == RX else FTX
            for cell, kind, conn in self.chip.outputs[direction]:
                if kind == "pass":
                    self.expect_pass(port, cell)
                    continue
                self.open_burst[port] = None
                if kind == "fpm":
                    group = self.fpm_groups.get((direction, conn), GROUP_STREAM)
                    if self.loose_fpm:
                        self.expect_any(port, cell.desc, 0, 0xFFFF, mask=MASK_FPM_COUNTS)
                    else:
                        self.expect(port, cell.desc, group)
                elif kind == "built":
                    key = (port, cell.desc)
                    self.built[key] = self.built.get(key, 0) + 1
                elif kind == "event":
                    key = (port, cell.desc)
                    self.events[key] = self.events.get(key, 0) + 1
                    self.windows.append((cell.desc, cell.causes))
            self.chip.outputs[direction] = []

    def expect_pass(self, port, cell):
        """A passed cell; runs of one burst are packed into burst entries."""
        tag = getattr(cell, "burst", None)
        droppable = getattr(cell, "droppable", False)
        group = getattr(cell, "group", GROUP_STREAM)
        if tag is None:
            self.open_burst[port] = None
            self.expect(port, cell.desc, group, droppable=droppable, probe=getattr(cell, "probe", 0))
            return
        burst_id, element, key_base, key_len, seed_base = tag
        entry = self.open_burst[port]
        if entry is not None and entry["id"] == burst_id and entry["start"] + entry["count"] == element and \
                entry["droppable"] == droppable and entry["group"] == group:
            entry["count"] += 1
            return
        entry = {"id": burst_id, "start": element, "count": 1, "key_base": key_base, "key_len": key_len,
                 "seed_base": seed_base, "droppable": droppable, "group": group}
        self.open_burst[port] = entry
        self.expected[port].append(entry)

    def expect(self, port, desc, group, droppable=False, probe=0, mask=0, capture=None, timed=False):
        ctrl = group | (int(droppable) << 4) | (probe << 5) | (int(timed) << 6)
        if capture is not None:
            ctrl |= (1 << 7) | (capture << 8)
        self.expected[port].append((ctrl << 256) | (desc << 128) | mask)

    def expect_any(self, port, desc, least, most, mask=0):
        ctrl = (least << 8) | (most << 16)
        self.expected[port].append((ctrl << 256) | (desc << 128) | mask)

    def exact_built(self, port, desc):
        """Built cells of one form that must all leave, outside the count tolerance in force."""
        count = self.built.pop((port, desc), 0)
        self.expect_any(port, desc, count, count)

    def flush_built(self):
        """Cells that the timer scan or a turnaround built, with the count tolerance in force."""
        below, above = self.built_slack
        for (port, desc), count in self.built.items():
            most = 0xFFFF if above is None else min(0xFFFF, count + above)
            self.expect_any(port, desc, max(0, count - below), most)
        self.built = {}
        below, above = self.event_slack
        for (port, desc), count in self.events.items():
            most = 0xFFFF if above is None else min(0xFFFF, count + above)
            self.expect_any(port, desc, max(0, count - below), most, mask=MASK_STAMP)
        self.events = {}

    # gaps in valid
    def gaps_on(self, port, seed, least, most, longest):
        """Every 53-byte cell on the port from here on gets gaps drawn from seed."""
        assert self.gaps[port] is None
        self.gaps[port] = GapPattern(seed, least, most, longest)
        value = (longest << 48) | (most << 40) | (least << 32) | seed
        self.stim[port].append(self.stim_op(S_GAPS_ON, desc=value))

    def gaps_off(self, port):
        gaps = self.gaps[port]
        assert gaps.total <= 0xFFFFFFFF
        self.stim[port].append(self.stim_op(S_GAPS_OFF, desc=(gaps.state << 32) | gaps.total))
        self.gaps[port] = None
        return gaps

    def gap_bytes(self, port):
        if self.gaps[port] is None:
            return 0
        return sum(self.gaps[port].draw())

    # traffic
    def number(self, port, cell):
        """Whole cells are numbered on each port in the order sent, as the bench numbers them."""
        cell.source = (port, self.cells_sent[port])
        self.cells_sent[port] += 1

    def send(self, port, cell, pre_gap=0, mid_pos=0, mid_len=0, probe=0, model=True):
        self.stim[port].append(self.stim_op(S_CELL, desc=cell.desc, pre_gap=pre_gap, mid_pos=mid_pos,
                                             mid_len=mid_len, probe=probe))
        self.number(port, cell)
        self.step(port, CELL_CYCLES + BYTE_CYCLES * (pre_gap + mid_len + self.gap_bytes(port)))
        if model:
            cell.probe = probe
            cell.droppable = self.droppable
            cell.group = self.group
            self.schedule(self.time[port], lambda: self.chip.receive(RX if port == FRX else TX, cell))

    def truncated(self, port, cell, length):
        """The first bytes of a cell, cut short by the next soc."""
        assert length < 53
        self.stim[port].append(self.stim_op(S_TRUNC, desc=cell.desc, mid_pos=length))
        self.step(port, length * BYTE_CYCLES)
        header = [(cell.header >> shift) & 0xFF for shift in (24, 16, 8, 0)]
        idle = (cell.header >> 4) == 0
        suffix = "RX_" if port == FRX else "TX_"
        if length < 4:
            if any(header[:length]):
                self.chip.count(suffix + "RUNTS")
        elif not idle:
            self.chip.count(suffix + "RUNTS")
            self.chip.count(suffix + "CELLS_IN")

    def stopped(self, port, cell, length):
        """The first bytes of a cell whose valid then stays low until resumed() sends the rest."""
        assert 0 < length < 53 and self.gaps[port] is None
        self.stim[port].append(self.stim_op(S_TRUNC, desc=cell.desc, mid_pos=length))
        self.step(port, length * BYTE_CYCLES)

    def resumed(self, port, cell, first):
        """Bytes first to 52 of a cell that stopped(), which then counts as one whole cell."""
        assert 0 < first < 53 and self.gaps[port] is None
        self.stim[port].append(self.stim_op(S_REST, desc=cell.desc, mid_pos=first))
        self.number(port, cell)
        self.step(port, (53 - first) * BYTE_CYCLES)
        cell.probe = 0
        cell.droppable = self.droppable
        cell.group = self.group
        self.schedule(self.time[port], lambda: self.chip.receive(RX if port == FRX else TX, cell))

    def partial(self, port, cell, length):
        """The first bytes of a cell that a port reset will cut; it is counted in, but is not a runt."""
        assert length < 53
        self.stim[port].append(self.stim_op(S_TRUNC, desc=cell.desc, mid_pos=length))
        self.step(port, length * BYTE_CYCLES)
        if length >= 4 and (cell.header >> 4) != 0:
            self.chip.count("RX_CELLS_IN" if port == FRX else "TX_CELLS_IN")

    def stray_bytes(self, port, count):
        self.stim[port].append(self.stim_op(S_STRAY, count))
        self.step(port, BYTE_CYCLES * count)

    def add_keys(self, port, headers):
        base = len(self.keys[port])
        self.keys[port].extend(headers)
        assert len(self.keys[port]) <= 4096
        return base

    def burst(self, port, key_base, key_len, count, seed_base, pre_gap=0, model=True):
        """count user cells, cell i on key key_base + i mod key_len, with seed seed_base + i."""
        desc = (KIND_BURST << 120) | (count << 100) | (key_base << 68) | (key_len << 56) | (seed_base << 24)
        self.stim[port].append(self.stim_op(S_BURST, desc=desc, pre_gap=pre_gap))
        direction = RX if port == FRX else TX
        self.burst_count += 1
        for i in range(count):
            self.step(port, CELL_CYCLES + BYTE_CYCLES * (pre_gap + self.gap_bytes(port)))
            source = (port, self.cells_sent[port])
            self.cells_sent[port] += 1
            if model:
                cell = user_cell(self.keys[port][key_base + i % key_len], (seed_base + i) & 0xFFFFFFFF)
                cell.source = source
                cell.burst = (self.burst_count, i, key_base, key_len, seed_base)
                cell.droppable = self.droppable
                cell.group = self.group
                self.schedule(self.time[port], lambda cell=cell: self.chip.receive(direction, cell))

    def idle_bytes(self, port, count):
        self.stim[port].append(self.stim_op(S_IDLE_BYTES, count))
        self.step(port, BYTE_CYCLES * count)

    def idle_cells(self, port, count):
        for n in range(count):
            self.send(port, user_cell(0, 0x1D1E0000 + n))

    def wait_cycles(self, port, cycles):
        if port == "ctl":
            self.ctl(C_WAIT_CYCLES, cycles)
            self.time["ctl"] += cycles
        else:
            self.stim[port].append(self.stim_op(S_WAIT_CYCLES, cycles))
            self.step(port, cycles)

    def align(self, port, falling):
        """Idle until the next byte is captured on a rising (False) or falling (True) port clock edge."""
        self.stim[port].append(self.stim_op(S_ALIGN, int(falling)))
        self.step(port, BYTE_CYCLES / 2)

    def wait_ready(self, port):
        """Idle until atx_ready is high."""
        self.stim[port].append(self.stim_op(S_WAIT_READY))

    def wait_response(self, port, count):
        """Idle until count responses have left arx."""
        self.stim[port].append(self.stim_op(S_WAIT_RSP, count))
        self.time[port] = max(self.time[port], self.response_times[count - 1])

    def wait_response_start(self, port, count):
        """Idle until the first bytes of response number count have left arx."""
        self.stim[port].append(self.stim_op(S_WAIT_RSP_START, count))

    # tick starts, which the bench knows exactly and the model only roughly
    def next_tick_start(self, moment, margin):
        chip = self.chip
        length = max(24, chip.tick_slots) * SLOT_CYCLES
        start = chip.next_tick
        while start - length >= moment + margin:
            start -= length
        while start < moment + margin:
            start += length
        return start

    def tick_align(self, port, offset, margin, picoseconds=3000):
        """Idle until the next cell's first byte is captured picoseconds after the core edge that lies offset cycles
        from the first tick start at least margin cycles ahead."""
        self.flush(self.time[port])
        start = self.next_tick_start(self.time[port], margin)
        self.stim[port].append(self.stim_op(S_TICK_ALIGN, desc=(picoseconds << 56) | (margin << 32) |
                                            (offset & 0xFFFFFFFF)))
        self.time[port] = max(self.time[port], start + offset)

    def tick_wait(self, offset, margin):
        """The control stream waits until offset cycles from the first tick start at least margin cycles ahead."""
        self.flush(self.time["ctl"])
        start = self.next_tick_start(self.time["ctl"], margin)
        self.ctl(C_TICK_WAIT, (margin << 32) | (offset & 0xFFFFFFFF))
        self.time["ctl"] = max(self.time["ctl"], start + offset)

    def tick_wait_swept(self, offset, margin):
        """As tick_wait, and further ahead of the tick start by the lead that the bench's sweep has reached."""
        self.flush(self.time["ctl"])
        start = self.next_tick_start(self.time["ctl"], margin)
        self.ctl(C_TICK_WAIT, (3 << 54) | (margin << 32) | (offset & 0xFFFFFFFF))
        self.time["ctl"] = max(self.time["ctl"], start + offset)

    def tick_wait_at(self, tick, offset):
        """The control stream waits until offset cycles from the start of a tick counted since the last reset;
        the model's own tick is brought to it, because the bench knows the start exactly."""
        assert 0 < tick < 1 << 22
        self.flush(self.time["ctl"])
        chip = self.chip
        length = max(24, chip.tick_slots) * SLOT_CYCLES
        start = chip.tick_start + (tick - chip.tick) * length
        assert start + offset >= self.time["ctl"], "tick already passed"
        self.ctl(C_TICK_WAIT, (1 << 54) | (tick << 32) | (offset & 0xFFFFFFFF))
        self.time["ctl"] = start + offset

    def tick_wait_in(self, offset):
        """The control stream waits until offset cycles from the start of the tick in progress."""
        self.flush(self.time["ctl"])
        start = self.next_tick_start(self.time["ctl"], 0)
        length = max(24, self.chip.tick_slots) * SLOT_CYCLES
        if start > self.time["ctl"]:
            start -= length
        self.ctl(C_TICK_WAIT, (2 << 54) | (offset & 0xFFFFFFFF))
        self.time["ctl"] = max(self.time["ctl"], start + offset)

    def set_ppm(self, port, ppm):
        self.stim[port].append(self.stim_op(S_SET_PPM, int(round(ppm * 1000)) & 0xFFFFFFFF))

    def phase(self, port, picoseconds):
        self.stim[port].append(self.stim_op(S_PHASE, picoseconds & 0xFFFFFFFF))

    # configuration
    def command(self, payload, wait=True, mask=0, droppable=False, capture=None, model=True, queued=False,
                timed=False):
        """One configuration cell on atx; at most two commands are left outstanding. A queued command reaches
        the model in time order with cells of the other port that are written later."""
        if wait and self.responses >= 2:
            self.stim[ATX].append(self.stim_op(S_WAIT_RSP, self.responses - 1))
            self.time[ATX] = max(self.time[ATX], self.response_times[self.responses - 2])
        payload = list(payload) + [0x6A] * (11 - len(payload))
        cell = config_cell(payload)
        self.stim[ATX].append(self.stim_op(S_CELL, desc=cell.desc, timed=int(timed)))
        self.number(ATX, cell)
        self.step(ATX, CELL_CYCLES + BYTE_CYCLES * self.gap_bytes(ATX))
        if not model:
            return None
        result = []

        def execute():
            self.chip.receive(TX, cell)
            self.chip.command_source = cell.source
            response = self.chip.command(payload[:12])
            self.chip.emit(RX, response, "response")
            self.collect()
            self.expect(ARX, response.desc, GROUP_RESPONSE, droppable=droppable, mask=mask, capture=capture,
                        timed=timed)
            result.append(response)

        if queued:
            self.schedule(self.time[ATX], execute)
        else:
            self.flush(self.time[ATX])
            execute()
        if not droppable:
            self.responses += 1
            self.response_times.append(self.time[ATX] + 2 * SLOT_CYCLES)
        return result[0] if result else None

    def drain_commands(self):
        if self.responses:
            self.stim[ATX].append(self.stim_op(S_WAIT_RSP, self.responses))
            self.time[ATX] = max(self.time[ATX], self.response_times[-1])

    def reg_write(self, address, value, tag=0x11, **options):
        return self.command([0x01, tag, address, value >> 24, (value >> 16) & 0xFF, (value >> 8) & 0xFF,
                             value & 0xFF], **options)

    def reg_read(self, address, tag=0x22, **options):
        return self.command([0x02, tag, address], **options)

    def conn_add(self, direction, vpi, vci=0, vp=0, settings=0, pm=0, tag=0x33, **options):
        response = self.command([0x03, tag, direction | (vp << 1), vpi >> 8, vpi & 0xFF, vci >> 8, vci & 0xFF,
                                 settings, pm], **options)
        payload = response.payload
        if payload[2] == 0:
            return payload[3] << 8 | payload[4]
        return None

    def conn_command(self, opcode, direction, conn, extra=(), tag=0x44, **options):
        return self.command([opcode, tag, direction, conn >> 8, conn & 0xFF] + list(extra), **options)

    # control stream
    def reset(self, cycles=16, offset_ps=0):
        self.ctl(C_RESET, cycles | (offset_ps << 32))
        self.time["ctl"] += cycles + 1
        self.flush(self.time["ctl"])
        self.chip.reset()
        self.chip.cycles = self.time["ctl"]
        self.chip.next_tick = self.chip.cycles + 1458 * SLOT_CYCLES
        self.chip.tick_start = self.chip.cycles

    def end(self, settle_cycles=60000):
        assert self.gaps == {FRX: None, ATX: None}, "gaps left on"
        self.flush()
        self.flush_built()
        for port, limit in self.runt_limit.items():
            self.ctl(C_RUNT_LIMIT, (limit << 16) | port)
        for port in (FRX, ATX):
            self.stim[port].append(self.stim_op(S_END))
        self.ctl(C_END, settle_cycles)

    # files
    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = f"// generated by {GENERATOR}, run {self.name}; do not edit\n"

        def dump(file_name, words, digits):
            with open(os.path.join(path, file_name), "w") as handle:
                handle.write(header)
                for word in words:
                    handle.write(f"{word:0{digits}x}\n")

        dump("frx.hex", self.stim[FRX], 40)
        dump("atx.hex", self.stim[ATX], 40)
        dump("control.hex", self.control, 16)
        dump("frx_keys.hex", self.keys[FRX] or [0], 8)
        dump("atx_keys.hex", self.keys[ATX] or [0], 8)
        end_entry = KIND_END << 248

        def entries(port):
            words = []
            for entry in self.expected[port]:
                if isinstance(entry, dict):
                    desc = (KIND_BURST << 120) | (entry["count"] << 100) | (entry["start"] << 80) | \
                        (entry["key_base"] << 68) | (entry["key_len"] << 56) | (entry["seed_base"] << 24)
                    ctrl = entry["group"] | (int(entry["droppable"]) << 4)
                    entry = (ctrl << 256) | (desc << 128)
                words.append(entry)
            return words + [end_entry]

        dump("ftx_expected.hex", entries(FTX), 72)
        dump("arx_expected.hex", entries(ARX), 72)
        dump("events.hex", [window_record(desc, causes) for desc, causes in self.windows] + [KIND_END << 88], 24)
        for port, records in self.stim.items():
            assert len(records) < 16384, (self.name, port, len(records))
        for port, entries in self.expected.items():
            assert len(entries) < 16384, (self.name, port, len(entries))
        assert len(self.control) < 4096
        return self.now()


def window_record(desc, causes):
    """An alarm event's key (bytes 2 to 4) and the cells from whose last byte, plus a number of ticks, its report
    window opens; the window opens at the earliest of them."""
    assert 0 < len(causes) <= 2, causes
    record = (0x01 << 88) | (((desc >> 48) & 0xFFFFFF) << 64)
    for number, ((port, index), ticks) in enumerate(sorted(set(causes))):
        assert index < 1 << 28 and 0 <= ticks <= 3
        record |= ((1 << 31) | (port << 30) | (ticks << 28) | index) << (32 - 32 * number)
    return record


def oam(vpi, vci, pti, kind, fields=(), bad_crc=False):
    return oam_cell(header_word(vpi, vci, pti), [kind] + list(fields), bad_crc=bad_crc)


def user(vpi, vci, seed, pti=0, clp=0):
    return user_cell(header_word(vpi, vci, pti, clp), seed & 0xFFFFFFFF)
