"""Cell-level reference model of Varberga-OAM, written from the interface specification."""

FILL = 0x6A
CFG_VPI = 0
CFG_VCI = 31
SLOT_CYCLES = 80
RX = 0
TX = 1

OAM_AIS = 0x10
OAM_RDI = 0x11
OAM_CC = 0x14
OAM_LB = 0x18
OAM_FPM = 0x20

EVT_AIS_ON, EVT_AIS_OFF, EVT_RDI_ON, EVT_RDI_OFF, EVT_LOC_ON, EVT_LOC_OFF, EVT_LB_RETURN = range(1, 8)

BLOCK_CELLS = (128, 256, 512, 1024)
ID_VALUE = 0x4F414D05

REGISTERS = {
    0x10: "RX_FIFO_DROPS", 0x11: "TX_FIFO_DROPS", 0x12: "RSP_DROPS", 0x13: "ADD_REFUSED",
    0x14: "RX_SCAN_OVERRUNS", 0x15: "TX_SCAN_OVERRUNS", 0x16: "RX_CRC_ERRORS", 0x17: "TX_CRC_ERRORS",
    0x18: "RX_RUNTS", 0x19: "TX_RUNTS", 0x1A: "RX_RESERVED_DROPS", 0x1B: "CMD_DROPS", 0x1C: "LB_DROPS",
    0x20: "RX_CELLS_IN", 0x21: "TX_CELLS_IN", 0x22: "RX_CELLS_OUT", 0x23: "TX_CELLS_OUT",
}
COUNTER_ADDRESS = {name: address for address, name in REGISTERS.items()}


# cell arithmetic

def hec(header):
    crc = 0
    for byte in header:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 7) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x07
    return crc ^ 0x55


def crc10(payload46):
    crc = 0
    bits = []
    for byte in payload46:
        bits.extend((byte >> bit) & 1 for bit in range(7, -1, -1))
    bits.extend([0] * 6)
    for value in bits:
        feedback = ((crc >> 9) & 1) ^ value
        crc = (crc << 1) & 0x3FF
        if feedback:
            crc ^= 0x233
    return crc


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def user_payload(seed):
    payload = [(seed >> 24) & 0xFF, (seed >> 16) & 0xFF, (seed >> 8) & 0xFF, seed & 0xFF]
    state = seed ^ 0xA5A5A5A5
    if state == 0:
        state = 1
    for _ in range(44):
        state = xorshift(state)
        payload.append(state & 0xFF)
    return payload


def oam_payload(head, bad_crc=False):
    payload = list(head) + [FILL] * (46 - len(head))
    crc = crc10(payload)
    if bad_crc:
        crc ^= 1
    return payload + [crc >> 8, crc & 0xFF]


def header_word(vpi, vci, pti=0, clp=0):
    return (vpi << 20) | (vci << 4) | (pti << 1) | clp


def split_header(word):
    return (word >> 20) & 0xFFF, (word >> 4) & 0xFFFF, (word >> 1) & 7, word & 1


def bip16(payload):
    value = 0
    for k in range(24):
        value ^= (payload[2 * k] << 8) | payload[2 * k + 1]
    return value


class Cell:
    """One cell: header word, 48 payload bytes and the descriptor that the bench uses for it."""

    def __init__(self, header, payload, desc):
        self.header = header
        self.payload = payload
        self.desc = desc


def user_cell(header, seed):
    desc = (0x01 << 120) | (header << 88) | (seed << 56)
    return Cell(header, user_payload(seed), desc)


def oam_cell(header, head, bad_crc=False):
    """A cell in the built form: payload bytes 0 to 10 as given, then fill and the CRC-10."""
    head = list(head) + [FILL] * (11 - len(head))
    desc = ((0x03 if bad_crc else 0x02) << 120) | (header << 88)
    for n, byte in enumerate(head[:11]):
        desc |= byte << (80 - 8 * n)
    return Cell(header, oam_payload(head[:11], bad_crc), desc)


def config_cell(payload_head):
    return oam_cell(header_word(CFG_VPI, CFG_VCI), payload_head)


def response_cell(opcode, tag, status, data=b""):
    data = list(data) + [0] * (8 - len(data))
    return config_cell([opcode | 0x80, tag, status] + data)


def event_cell(direction, code, conn, causes=()):
    """An alarm event; byte 5, the tick of report, is left at 0 here and checked by the bench against its window."""
    cell = config_cell([0xE0, 0, (direction << 4) | code, conn >> 8, conn & 0xFF, 0, 0, 0, 0, 0, 0])
    cell.causes = tuple(causes)
    return cell


# lookup

def fold(hash_sel, vpi, vci):
    lo = vci & 0xFF
    hi = (vci >> 8) & 0xFF
    if hash_sel == 0:
        return lo ^ hi ^ (vpi & 0xFF) ^ ((vpi >> 8) & 0xF)
    if hash_sel == 1:
        swapped = ((vci >> 8) & 0xF) << 4 | ((vci >> 12) & 0xF)
        vpi_swapped = ((vpi & 0xF) << 4) | ((vpi >> 4) & 0xF)
        return lo ^ swapped ^ vpi_swapped ^ (((vpi >> 8) & 0xF) << 4)
    if hash_sel == 2:
        rotated = ((vpi & 0x7F) << 1) | ((vpi >> 7) & 1)
        return lo ^ hi ^ rotated ^ (((vpi >> 8) & 0xF) << 4)
    rotated = ((hi & 0x7F) << 1) | ((hi >> 7) & 1)
    reversed_vpi = int(f"{vpi & 0xFF:08b}"[::-1], 2)
    return lo ^ rotated ^ reversed_vpi ^ ((vpi >> 8) & 0xF)


def set_index(hash_sel, vp, vpi, vci):
    return fold(hash_sel, vpi, 0 if vp else vci) ^ (vp << 7)


# connection state

class Context:
    FLAG_NAMES = ("cc_source", "cc_sink", "seg_end", "e2e_end", "lb_end", "rdi_gen", "events")

    def __init__(self, settings, tick, source=None):
        self.settings = settings & 0x7F
        self.provisioned = 1
        self.ais = self.rdi = self.loc = self.lb_done = 0
        self.ais_reported = self.rdi_reported = self.loc_reported = self.lb_pending = 0
        self.rx_tick = self.tx_tick = self.ais_tick = self.rdi_tick = tick
        self.lb_tag = 0

        # the cell or command that set each stamp, and the causes of each state's change since its last report
        self.stamp_source = {"rx": source, "ais": source, "rdi": source}
        self.causes = {}

    def change(self, name, value, causes):
        """Set a reported state; a change away from its reported copy keeps the causes of the first such change."""
        if getattr(self, name) == value:
            return
        setattr(self, name, value)
        if name == "lb_done" or value != getattr(self, name + "_reported"):
            self.causes.setdefault(name, list(causes))
        else:
            self.causes.pop(name, None)

    def reported(self, name):
        return [cause for cause in self.causes.pop(name, []) if cause[0] is not None]

    def flag(self, name):
        return (self.settings >> self.FLAG_NAMES.index(name)) & 1

    def word(self):
        bits = self.settings | (self.provisioned << 7)
        for n, name in enumerate(("ais", "rdi", "loc", "lb_done", "ais_reported", "rdi_reported", "loc_reported",
                                  "lb_pending")):
            bits |= getattr(self, name) << (8 + n)
        bits |= (self.rx_tick & 0xFF) << 16
        bits |= (self.tx_tick & 0xFF) << 24
        bits |= (self.ais_tick & 0xFF) << 32
        bits |= (self.rdi_tick & 0xFF) << 40
        bits |= (self.lb_tag & 0xFFFF) << 48
        return bits


class Block:
    def __init__(self, settings):
        self.bip = 0
        self.count = 0
        self.tuc = 0
        self.mcsn = 0
        self.size = settings & 3
        self.source = (settings >> 2) & 1
        self.sink = (settings >> 3) & 1
        self.primed = 0
        self.errored = self.lost = self.misinserted = self.checked = 0

    def bank0(self):
        return (self.bip | (self.count & 0xFFFF) << 16 | self.tuc << 32 | self.mcsn << 48 | self.size << 56
                | self.source << 58 | self.sink << 59 | self.primed << 60)

    def bank1(self):
        return self.errored | self.lost << 16 | self.misinserted << 32 | self.checked << 48


def saturate(value):
    return min(value, 0xFFFF)


class Direction:
    def __init__(self, chip, index):
        self.chip = chip
        self.index = index
        self.entries = [None] * 512
        self.contexts = [None] * 512
        self.blocks = [None] * 512

    def lookup(self, vp, vpi, vci):
        base = set_index(self.chip.hash_sel, vp, vpi, vci) << 1
        for way in range(2):
            entry = self.entries[base + way]
            if entry == (vp, vpi, 0 if vp else vci):
                return base + way
        return None

    def header_of(self, conn, kind="e2e"):
        vp, vpi, vci = self.entries[conn]
        if vp:
            return header_word(vpi, 4 if kind == "e2e" else 3)
        return header_word(vpi, vci, 5 if kind == "e2e" else 4)


class Chip:
    """Transaction model: cells in, cells out, with a tick clock driven by the caller."""

    def __init__(self):
        self.outputs = {RX: [], TX: []}
        self.command_source = None
        self.reset()

    def reset(self):
        self.hash_sel = 0
        self.tick_slots = 1458
        self.counters = {name: 0 for name in REGISTERS.values()}
        self.directions = [Direction(self, RX), Direction(self, TX)]
        self.tick = 0
        self.cycles = 0
        self.next_tick = 1458 * SLOT_CYCLES
        self.tick_start = 0
        # The model has no cycle timing, so the caller sets a direction's entry while that direction's request
        # register toward the other builder stays full through a LOOPBACK's wait of 160 core cycles.
        self.cross_full = [False, False]

    # outputs are (cell, kind, connection) with kind "pass", "fpm", "built", "response" or "event"
    def emit(self, direction, cell, kind, conn=None):
        self.outputs[direction].append((cell, kind, conn))
        name = "RX_CELLS_OUT" if direction == RX else "TX_CELLS_OUT"
        self.counters[name] = saturate(self.counters[name] + 1)

    def count(self, name, amount=1):
        self.counters[name] = saturate(self.counters[name] + amount)

    # time
    def advance(self, cycles):
        if cycles <= self.cycles:
            return
        self.cycles = cycles
        while self.next_tick <= cycles:
            self.tick += 1
            self.tick_start = self.next_tick
            self.next_tick += max(24, self.tick_slots) * SLOT_CYCLES
            for direction in self.directions:
                self.scan(direction)

    def scan(self, direction):
        tick = self.tick
        other = 1 - direction.index
        for conn in range(512):
            context = direction.contexts[conn]
            if context is None or not context.provisioned:
                continue
            # the scan changes these states 3 ticks after the cell that set their stamp
            if context.flag("cc_sink") and tick - context.rx_tick >= 3:
                context.change("loc", 1, [(context.stamp_source["rx"], 3)])
            if tick - context.ais_tick >= 3:
                context.change("ais", 0, [(context.stamp_source["ais"], 3)])
            if tick - context.rdi_tick >= 3:
                context.change("rdi", 0, [(context.stamp_source["rdi"], 3)])
            if context.flag("cc_source") and tick - context.tx_tick >= 2:
                self.emit(direction.index, oam_cell(direction.header_of(conn), [OAM_CC]), "built", conn)
            if context.flag("rdi_gen") and (context.ais or context.loc):
                self.emit(other, oam_cell(direction.header_of(conn), [OAM_RDI]), "built", conn)
            if context.flag("events"):
                code = None
                if context.ais != context.ais_reported:
                    code = EVT_AIS_ON if context.ais else EVT_AIS_OFF
                    context.ais_reported = context.ais
                    causes = context.reported("ais")
                elif context.rdi != context.rdi_reported:
                    code = EVT_RDI_ON if context.rdi else EVT_RDI_OFF
                    context.rdi_reported = context.rdi
                    causes = context.reported("rdi")
                elif context.loc != context.loc_reported:
                    code = EVT_LOC_ON if context.loc else EVT_LOC_OFF
                    context.loc_reported = context.loc
                    causes = context.reported("loc")
                elif context.lb_done:
                    code = EVT_LB_RETURN
                    context.lb_done = 0
                    causes = context.reported("lb_done")
                if code is not None:
                    assert causes, f"event {code} of connection {conn} in direction {direction.index} has no cause"
                    self.emit(RX, event_cell(direction.index, code, conn, causes), "event", conn)

    # cells
    def receive(self, direction_index, cell):
        """A complete cell at the ingress of a direction. Returns the configuration command, if any."""
        direction = self.directions[direction_index]
        vpi, vci, pti, clp = split_header(cell.header)
        if vpi == 0 and vci == 0:
            return None
        self.count("RX_CELLS_IN" if direction_index == RX else "TX_CELLS_IN")
        if vpi == CFG_VPI and vci == CFG_VCI:
            if direction_index == TX:
                return cell.payload[:12]
            self.count("RX_RESERVED_DROPS")
            return None

        vc_conn = direction.lookup(0, vpi, vci)
        vp_conn = direction.lookup(1, vpi, 0)
        if vci in (3, 4):
            flow = "seg" if vci == 3 else "e2e"
            oam_conn = vp_conn
            user_conns = []
        elif pti in (4, 5):
            flow = "seg" if pti == 4 else "e2e"
            oam_conn = vc_conn
            user_conns = [vp_conn]
        else:
            flow = None
            oam_conn = None
            user_conns = [vc_conn, vp_conn]

        fpm_after = []
        for conn in user_conns:
            if conn is None:
                continue
            context = direction.contexts[conn]
            source = getattr(cell, "source", None)
            context.rx_tick = self.tick
            context.tx_tick = self.tick
            context.stamp_source["rx"] = source
            context.change("loc", 0, [(source, 0)])
            context.change("ais", 0, [(source, 0), (context.stamp_source["ais"], 3)])
            if pti < 4:
                fpm = self.count_block(direction, conn, cell)
                if fpm is not None:
                    fpm_after.append((fpm, conn))

        terminated = False
        if flow is not None:
            crc_good = crc10(cell.payload[:46]) == ((cell.payload[46] & 3) << 8 | cell.payload[47]) \
                and cell.payload[46] >> 2 == 0
            if not crc_good:
                self.count("RX_CRC_ERRORS" if direction_index == RX else "TX_CRC_ERRORS")
            if oam_conn is not None:
                context = direction.contexts[oam_conn]
                terminated = bool(context.flag("seg_end" if flow == "seg" else "e2e_end"))
                if crc_good:
                    self.oam_effect(direction, oam_conn, cell, terminated)

        if not terminated:
            self.emit(direction_index, cell, "pass")
        for fpm, conn in fpm_after:
            self.emit(direction_index, fpm, "fpm", conn)
        return None

    def count_block(self, direction, conn, cell):
        block = direction.blocks[conn]
        if not (block.source or block.sink):
            return None
        block.bip ^= bip16(cell.payload)
        block.count = (block.count + 1) & 0xFFFF
        if block.source and block.count >= BLOCK_CELLS[block.size]:
            block.tuc = (block.tuc + block.count) & 0xFFFF
            head = [OAM_FPM, block.mcsn, block.tuc >> 8, block.tuc & 0xFF, block.bip >> 8, block.bip & 0xFF]
            fpm = oam_cell(direction.header_of(conn), head)
            block.mcsn = (block.mcsn + 1) & 0xFF
            block.bip = 0
            block.count = 0
            return fpm
        return None

    def oam_effect(self, direction, conn, cell, terminated):
        context = direction.contexts[conn]
        kind = cell.payload[0]
        source = getattr(cell, "source", None)
        if kind == OAM_CC:
            context.rx_tick = self.tick
            context.stamp_source["rx"] = source
            context.change("loc", 0, [(source, 0)])
            context.change("ais", 0, [(source, 0), (context.stamp_source["ais"], 3)])
        elif kind == OAM_AIS:
            context.change("ais", 1, [(source, 0)])
            context.ais_tick = self.tick
            context.stamp_source["ais"] = source
        elif kind == OAM_RDI:
            context.change("rdi", 1, [(source, 0)])
            context.rdi_tick = self.tick
            context.stamp_source["rdi"] = source
        elif kind == OAM_LB:
            indication = cell.payload[1] & 1
            tag = cell.payload[2] << 8 | cell.payload[3]
            if indication and terminated and context.flag("lb_end"):
                self.emit(1 - direction.index, oam_cell(cell.header, [OAM_LB, 0, tag >> 8, tag & 0xFF]), "built",
                          conn)
            elif not indication and context.lb_pending and tag == context.lb_tag:
                context.lb_pending = 0
                context.change("lb_done", 1, [(source, 0)])
        elif kind == OAM_FPM:
            block = direction.blocks[conn]
            if block.sink:
                tuc = cell.payload[2] << 8 | cell.payload[3]
                bip = cell.payload[4] << 8 | cell.payload[5]
                if block.primed:
                    sent = (tuc - block.tuc) & 0xFFFF
                    if block.count < sent:
                        block.lost = saturate(block.lost + sent - block.count)
                    elif block.count > sent:
                        block.misinserted = saturate(block.misinserted + block.count - sent)
                    elif block.bip != bip:
                        block.errored = saturate(block.errored + 1)
                    block.checked = saturate(block.checked + 1)
                block.tuc = tuc
                block.mcsn = cell.payload[1]
                block.primed = 1
                block.bip = 0
                block.count = 0

    # configuration
    def command(self, payload):
        """Execute one command; returns the response cell."""
        opcode, tag = payload[0], payload[1]
        args = payload[2:12]
        status, data = 0, []

        def conn_arg():
            return args[1] << 8 | args[2]

        def connection(direction_index, conn):
            if conn > 511:
                return None, 2
            direction = self.directions[direction_index]
            if direction.contexts[conn] is None:
                direction.contexts[conn] = Context(0, 0)
                direction.contexts[conn].provisioned = 0
                direction.contexts[conn].rx_tick = direction.contexts[conn].tx_tick = 0
                direction.contexts[conn].ais_tick = direction.contexts[conn].rdi_tick = 0
                direction.blocks[conn] = Block(0)
            context = direction.contexts[conn]
            if opcode == 0x04 and direction.entries[conn] is None:
                return context, 3
            if opcode in (0x07, 0x08) and (direction.entries[conn] is None or not context.provisioned):
                return context, 3
            return context, 0

        if opcode == 0x01:
            status = self.reg_write(args[0], args[1] << 24 | args[2] << 16 | args[3] << 8 | args[4])
        elif opcode == 0x02:
            status, value = self.reg_read(args[0])
            if status == 0:
                data = [value >> 24, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]
        elif opcode == 0x03:
            direction = self.directions[args[0] & 1]
            vp = (args[0] >> 1) & 1
            vpi = args[1] << 8 | args[2]
            vci = 0 if vp else args[3] << 8 | args[4]
            if vpi > 0xFFF or args[6] & 0x0C == 0x0C:
                status = 2
            elif direction.lookup(vp, vpi, vci) is not None:
                status = 1
            else:
                base = set_index(self.hash_sel, vp, vpi, vci) << 1
                free = [way for way in range(2) if direction.entries[base + way] is None]
                if not free:
                    status = 1
                    self.count("ADD_REFUSED")
                else:
                    conn = base + free[0]
                    direction.entries[conn] = (vp, vpi, vci)
                    direction.contexts[conn] = Context(args[5], self.tick, self.command_source)
                    direction.blocks[conn] = Block(args[6])
                    data = [conn >> 8, conn & 0xFF]
        elif opcode in (0x04, 0x05, 0x06, 0x07, 0x08, 0x0A):
            direction_index = args[0] & 1
            direction = self.directions[direction_index]
            conn = conn_arg()
            context, status = connection(direction_index, conn)
            if status == 0 and opcode == 0x08 and self.cross_full[direction_index]:
                status = 1
            elif status == 0:
                if opcode == 0x04:
                    direction.entries[conn] = None
                    context.provisioned = 0
                elif opcode == 0x05:
                    data = list(context.word().to_bytes(8, "big"))
                elif opcode == 0x06:
                    block = direction.blocks[conn]
                    word = block.bank1() if (args[0] >> 1) & 1 else block.bank0()
                    data = list(word.to_bytes(8, "big"))
                elif opcode == 0x07:
                    context.settings = args[3] & 0x7F
                elif opcode == 0x08:
                    lb_tag = args[3] << 8 | args[4]
                    context.lb_pending = 1
                    context.lb_tag = lb_tag
                    self.emit(1 - direction_index,
                              oam_cell(direction.header_of(conn), [OAM_LB, 1, lb_tag >> 8, lb_tag & 0xFF]), "built",
                              conn)
                elif opcode == 0x0A:
                    direction.blocks[conn] = Block(direction.blocks[conn].bank0() >> 56)
        elif opcode == 0x09:
            status = 0
        else:
            status = 2
        return response_cell(opcode, tag, status, data)

    def reg_read(self, address):
        if address == 0x00:
            return 0, ID_VALUE
        if address == 0x01:
            return 0, self.hash_sel
        if address == 0x02:
            return 0, max(24, self.tick_slots)
        if address == 0x03:
            return 0, 0xF1
        if address in REGISTERS:
            return 0, self.counters[REGISTERS[address]]
        return 2, 0

    def reg_write(self, address, value):
        if address == 0x01:
            self.hash_sel = value & 3
        elif address == 0x02:
            # a shorter tick ends the current one at once if it has already run past the new length
            self.tick_slots = value & 0xFFFF
            self.next_tick = max(self.tick_start + max(24, self.tick_slots) * SLOT_CYCLES, self.cycles + SLOT_CYCLES)
        elif address in REGISTERS:
            self.counters[REGISTERS[address]] = 0
        else:
            return 2
        return 0
