diff -ruN a/model/case_writer.py b/model/case_writer.py
--- a/model/case_writer.py
+++ b/model/case_writer.py
@@ -12,7 +12,7 @@
 
 # stimulus ops
 S_END, S_CELL, S_BURST, S_IDLE_BYTES, S_WAIT_RSP, S_WAIT_FLAG, S_SET_FLAG, S_TRUNC, S_WAIT_CYCLES, S_SET_PPM, \
-    S_PHASE, S_STRAY, S_ALIGN, S_WAIT_READY, S_WAIT_RSP_START, S_GAPS_ON, S_GAPS_OFF = range(17)
+    S_PHASE, S_STRAY, S_ALIGN, S_WAIT_READY, S_WAIT_RSP_START, S_GAPS_ON, S_GAPS_OFF, S_TICK_ALIGN = range(18)
 
 # control ops
 C_END, C_WAIT_CYCLES, C_RESET, C_MBIST, C_WAIT_MBIST, C_SET_READY, C_WAIT_FLAG, C_SET_FLAG, C_SLOT_WINDOW, \
@@ -28,6 +28,11 @@
 C_BACKLOG_LIMIT = 0x17
 C_READY_SPAN = 0x18
 C_FPM_MONITOR = 0x19
+C_TICK_WAIT = 0x1A
+C_EDGE_SWEEP = 0x1B
+C_PUSH_SWEEP = 0x1D
+C_BOTH_DIRECTIONS = 0x1E
+C_WRAP_CHECK = 0x1F
 MARK_LOAD_FROM, MARK_LOAD_TO, MARK_IDLE_FROM, MARK_IDLE_TO = range(4)
 
 KIND_BURST = 0x10
@@ -50,6 +55,7 @@
 
 
 MASK_CTX_TICKS = payload_mask(5, 6, 7, 8)
+MASK_STAMP = payload_mask(5)
 MASK_DATA = payload_mask(3, 4, 5, 6, 7, 8, 9, 10)
 MASK_FPM_COUNTS = payload_mask(1, 2, 3, 4, 5)
 
@@ -119,6 +125,8 @@
         self.event_slack = (0, 0)
         self.runt_limit = {FTX: 0, ARX: 0}
         self.gaps = {FRX: None, ATX: None}
+        self.cells_sent = {FRX: 0, ATX: 0}
+        self.windows = []
 
     # time keeping: cell effects wait in a queue and reach the model in time order
     def now(self):
@@ -216,6 +224,7 @@
                 elif kind == "event":
                     key = (port, cell.desc)
                     self.events[key] = self.events.get(key, 0) + 1
+                    self.windows.append((cell.desc, cell.causes))
             self.chip.outputs[direction] = []
 
     def expect_pass(self, port, cell):
@@ -263,7 +272,7 @@
         below, above = self.event_slack
         for (port, desc), count in self.events.items():
             most = 0xFFFF if above is None else min(0xFFFF, count + above)
-            self.expect_any(port, desc, max(0, count - below), most)
+            self.expect_any(port, desc, max(0, count - below), most, mask=MASK_STAMP)
         self.events = {}
 
     # gaps in valid
@@ -287,9 +296,15 @@
         return sum(self.gaps[port].draw())
 
     # traffic
+    def number(self, port, cell):
+        """Whole cells are numbered on each port in the order sent, as the bench numbers them."""
+        cell.source = (port, self.cells_sent[port])
+        self.cells_sent[port] += 1
+
     def send(self, port, cell, pre_gap=0, mid_pos=0, mid_len=0, probe=0, model=True):
         self.stim[port].append(self.stim_op(S_CELL, desc=cell.desc, pre_gap=pre_gap, mid_pos=mid_pos,
                                              mid_len=mid_len, probe=probe))
+        self.number(port, cell)
         self.step(port, CELL_CYCLES + BYTE_CYCLES * (pre_gap + mid_len + self.gap_bytes(port)))
         if model:
             cell.probe = probe
@@ -338,8 +353,11 @@
         self.burst_count += 1
         for i in range(count):
             self.step(port, CELL_CYCLES + BYTE_CYCLES * (pre_gap + self.gap_bytes(port)))
+            source = (port, self.cells_sent[port])
+            self.cells_sent[port] += 1
             if model:
                 cell = user_cell(self.keys[port][key_base + i % key_len], (seed_base + i) & 0xFFFFFFFF)
+                cell.source = source
                 cell.burst = (self.burst_count, i, key_base, key_len, seed_base)
                 cell.droppable = self.droppable
                 cell.group = self.group
@@ -379,6 +397,62 @@
         """Idle until the first bytes of response number count have left arx."""
         self.stim[port].append(self.stim_op(S_WAIT_RSP_START, count))
 
+    # tick starts, which the bench knows exactly and the model only roughly
+    def next_tick_start(self, moment, margin):
+        chip = self.chip
+        length = max(24, chip.tick_slots) * SLOT_CYCLES
+        start = chip.next_tick
+        while start - length >= moment + margin:
+            start -= length
+        while start < moment + margin:
+            start += length
+        return start
+
+    def tick_align(self, port, offset, margin, picoseconds=3000):
+        """Idle until the next cell's first byte is captured picoseconds after the core edge that lies offset cycles
+        from the first tick start at least margin cycles ahead."""
+        self.flush(self.time[port])
+        start = self.next_tick_start(self.time[port], margin)
+        self.stim[port].append(self.stim_op(S_TICK_ALIGN, desc=(picoseconds << 56) | (margin << 32) |
+                                            (offset & 0xFFFFFFFF)))
+        self.time[port] = max(self.time[port], start + offset)
+
+    def tick_wait(self, offset, margin):
+        """The control stream waits until offset cycles from the first tick start at least margin cycles ahead."""
+        self.flush(self.time["ctl"])
+        start = self.next_tick_start(self.time["ctl"], margin)
+        self.ctl(C_TICK_WAIT, (margin << 32) | (offset & 0xFFFFFFFF))
+        self.time["ctl"] = max(self.time["ctl"], start + offset)
+
+    def tick_wait_swept(self, offset, margin):
+        """As tick_wait, and further ahead of the tick start by the lead that the bench's sweep has reached."""
+        self.flush(self.time["ctl"])
+        start = self.next_tick_start(self.time["ctl"], margin)
+        self.ctl(C_TICK_WAIT, (3 << 54) | (margin << 32) | (offset & 0xFFFFFFFF))
+        self.time["ctl"] = max(self.time["ctl"], start + offset)
+
+    def tick_wait_at(self, tick, offset):
+        """The control stream waits until offset cycles from the start of a tick counted since the last reset;
+        the model's own tick is brought to it, because the bench knows the start exactly."""
+        assert 0 < tick < 1 << 22
+        self.flush(self.time["ctl"])
+        chip = self.chip
+        length = max(24, chip.tick_slots) * SLOT_CYCLES
+        start = chip.tick_start + (tick - chip.tick) * length
+        assert start + offset >= self.time["ctl"], "tick already passed"
+        self.ctl(C_TICK_WAIT, (1 << 54) | (tick << 32) | (offset & 0xFFFFFFFF))
+        self.time["ctl"] = start + offset
+
+    def tick_wait_in(self, offset):
+        """The control stream waits until offset cycles from the start of the tick in progress."""
+        self.flush(self.time["ctl"])
+        start = self.next_tick_start(self.time["ctl"], 0)
+        length = max(24, self.chip.tick_slots) * SLOT_CYCLES
+        if start > self.time["ctl"]:
+            start -= length
+        self.ctl(C_TICK_WAIT, (2 << 54) | (offset & 0xFFFFFFFF))
+        self.time["ctl"] = max(self.time["ctl"], start + offset)
+
     def set_ppm(self, port, ppm):
         self.stim[port].append(self.stim_op(S_SET_PPM, int(round(ppm * 1000)) & 0xFFFFFFFF))
 
@@ -396,6 +470,7 @@
         payload = list(payload) + [0x6A] * (11 - len(payload))
         cell = config_cell(payload)
         self.stim[ATX].append(self.stim_op(S_CELL, desc=cell.desc, timed=int(timed)))
+        self.number(ATX, cell)
         self.step(ATX, CELL_CYCLES + BYTE_CYCLES * self.gap_bytes(ATX))
         if not model:
             return None
@@ -403,6 +478,7 @@
 
         def execute():
             self.chip.receive(TX, cell)
+            self.chip.command_source = cell.source
             response = self.chip.command(payload[:12])
             self.chip.emit(RX, response, "response")
             self.collect()
@@ -495,6 +571,7 @@
 
         dump("ftx_expected.hex", entries(FTX), 72)
         dump("arx_expected.hex", entries(ARX), 72)
+        dump("events.hex", [window_record(desc, causes) for desc, causes in self.windows] + [KIND_END << 88], 24)
         for port, records in self.stim.items():
             assert len(records) < 16384, (self.name, port, len(records))
         for port, entries in self.expected.items():
@@ -503,6 +580,17 @@
         return self.now()
 
 
+def window_record(desc, causes):
+    """An alarm event's key (bytes 2 to 4) and the cells from whose last byte, plus a number of ticks, its report
+    window opens; the window opens at the earliest of them."""
+    assert 0 < len(causes) <= 2, causes
+    record = (0x01 << 88) | (((desc >> 48) & 0xFFFFFF) << 64)
+    for number, ((port, index), ticks) in enumerate(sorted(set(causes))):
+        assert index < 1 << 28 and 0 <= ticks <= 3
+        record |= ((1 << 31) | (port << 30) | (ticks << 28) | index) << (32 - 32 * number)
+    return record
+
+
 def oam(vpi, vci, pti, kind, fields=(), bad_crc=False):
     return oam_cell(header_word(vpi, vci, pti), [kind] + list(fields), bad_crc=bad_crc)
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -13,9 +13,10 @@
                          C_SET_READY, C_MBIST, C_WAIT_MBIST, C_CHECK_MBIST, C_WINDOW_CHECK, C_CHECK_SKIPS, C_MARK,
                          MARK_LOAD_FROM, MARK_LOAD_TO, MARK_IDLE_FROM, MARK_IDLE_TO, C_LATENCY_CHECK, C_RESPONSE_LIMIT,
                          C_TEST_MODE, C_RESTART_LIMIT, C_SAME_CAPTURE, C_BACKLOG_LIMIT, C_READY_SPAN,
-                         C_FPM_MONITOR, GROUP_STREAM, GROUP_HOLD, payload_mask, oam, user)
+                         C_FPM_MONITOR, C_EDGE_SWEEP, C_PUSH_SWEEP, C_BOTH_DIRECTIONS, C_WRAP_CHECK, GROUP_STREAM,
+                         GROUP_HOLD, payload_mask, oam, user)
 from oam_model import (RX, TX, SLOT_CYCLES, COUNTER_ADDRESS, header_word, oam_cell, user_cell, OAM_AIS, OAM_RDI,
-                       OAM_CC, OAM_LB, OAM_FPM, set_index)
+                       OAM_CC, OAM_LB, OAM_FPM, EVT_LB_RETURN, set_index)
 
 CASES = {}
 
@@ -1634,6 +1635,310 @@
     run.end()
     return run
 
+
+# Alarm event stamps of layout revision 2. Each loopback that returns leaves
+# one event, and nothing follows it, so these runs use loopbacks to place
+# events. The bench keeps the tick count at the pins and checks every event.
+
+# Keys of known connection numbers under fold 0: the first in the scan (set
+# 0, connection 0) and two late in it (set 240, connections 480 and 481,
+# visited about 1,450 cycles into a tick).
+EARLY_KEY = (5, 0x0104)
+LATE_KEY = (242, 0x0200)
+LATER_KEY = (242, 0x0301)
+
+# Ticks of 25 and 26 slots are not a whole number of arx_clk periods, so
+# successive tick starts meet the forwarded clock at each of its phases.
+EDGE_SLOTS = 25
+RESET_SLOTS = (24, 25, 26)
+
+# Four responses fill the arx port, the builder and both places of the
+# response queue while arx_ready is low, and an event offered then waits.
+HELD_RESPONSES = 4
+HELD_FROM = 1000
+
+# Cycles before a tick start at which arx_ready first rises in a sweep, so
+# that a waiting event is taken about then (with the RTL of layout revision
+# 2 at its own depth). The bench moves each later release by the stamps that
+# it has seen, so the takes gather at the tick start, whatever the drain.
+SWEEP_RELEASE = 146
+EDGE_STEPS = 15
+RESET_STEPS = 12
+MBIST_STEPS = 3
+
+# Cycles from a tick start to the first byte of a command on atx, one
+# more at each step, so that its response is pushed before, in and after the
+# cycle in which the first connection's event is taken.
+PUSH_FIRST = -93
+PUSH_STEPS = 9
+PUSH_TAG = 0xD0
+
+
+def stamp_start(run, tick_slots):
+    """Chip reset released 4 ns after a clock edge, so that its edge 1 is certain; ID and TICK_SLOTS."""
+    run.reset(20, offset_ps=4000)
+    run.wait_cycles("ctl", 1500)
+    run.sync()
+    run.reg_read(0x00, tag=0x01)
+    run.reg_write(0x02, tick_slots, tag=0x02)
+    run.drain_commands()
+    run.sync()
+
+
+def event_key(direction, code, conn):
+    return (((direction << 4) | code) << 16) | conn
+
+
+def loopback_return(run, direction, conn, key, tag):
+    """A LOOPBACK and its returned cell, which sets lb_done; the event goes at the connection's next scan visit."""
+    port = FRX if direction == RX else ATX
+    run.port_waits_for_control(ATX)
+    run.conn_command(0x08, direction, conn, [tag >> 8, tag & 0xFF], tag=0x30)
+    run.drain_commands()
+    if port == FRX:
+        run.port_waits_for_port(FRX, ATX)
+    run.send(port, oam(key[0], key[1], 5, OAM_LB, [0, tag >> 8, tag & 0xFF]))
+    run.control_waits_for_port(port)
+
+
+def held_take(run, release, swept=False):
+    """arx_ready low from 1,000 cycles into the tick in progress, with four responses waiting, so an event of
+    connection 480 waits from its scan visit; arx_ready rises release cycles before the next tick start, or that
+    and the sweep's lead."""
+    run.tick_wait_in(HELD_FROM)
+    hold_ready(run, 1, 0)
+    run.port_waits_for_control(ATX)
+    for n in range(HELD_RESPONSES):
+        run.reg_read(0x00, tag=0x90 + n, wait=False)
+    run.control_waits_for_port(ATX)
+    if swept:
+        run.tick_wait_swept(-release, release + 200)
+    else:
+        run.tick_wait(-release, release + 200)
+    hold_ready(run, 1, 1)
+    run.drain_commands()
+    run.sync()
+
+
+@case
+def stamp_tick_edges():
+    """An event held behind a full response queue and released onto arx so that it is taken next to a tick start,
+    at each phase of arx_clk; then a response pushed before, in and after the cycle of a take."""
+    run = Case("stamp_tick_edges", 200000)
+    stamp_start(run, EDGE_SLOTS)
+    late = run.conn_add(RX, *LATE_KEY, settings=E2E_END | EVENTS)
+    pushed = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS)
+    assert (late, pushed) == (480, 0)
+    run.drain_commands()
+    run.sync()
+    run.ctl(C_EDGE_SWEEP, event_key(RX, EVT_LB_RETURN, late))
+    run.ctl(C_PUSH_SWEEP, (PUSH_STEPS << 32) | (PUSH_TAG << 24) | event_key(RX, EVT_LB_RETURN, pushed))
+
+    # one step a tick, so the tick starts meet each phase of arx_clk in turn
+    run.tick_wait(200, 0)
+    tag = 0x100
+    for _ in range(EDGE_STEPS):
+        loopback_return(run, RX, late, LATE_KEY, tag)
+        held_take(run, SWEEP_RELEASE, swept=True)
+        tag += 1
+
+    # a command a cycle later at each step against the take at the first connection's scan visit
+    run.tick_wait(300, 0)
+    for step in range(PUSH_STEPS):
+        loopback_return(run, RX, pushed, EARLY_KEY, tag)
+        tag += 1
+        run.tick_align(ATX, PUSH_FIRST + step, 400)
+        run.reg_read(0x00, tag=PUSH_TAG + step)
+        run.drain_commands()
+        run.sync()
+    run.end()
+    return run
+
+
+@case
+def stamp_after_reset():
+    """Ticks 1 and 2 after a chip reset and after memory BIST, with ticks of 24, 25 and 26 slots: an event taken
+    freely at its scan visit in tick 1, and one held so that it is taken next to the start of tick 2."""
+    run = Case("stamp_after_reset", 300000)
+    stamp_start(run, 24)
+    run.ctl(C_WINDOW_CHECK, 0)
+    run.ctl(C_EDGE_SWEEP, event_key(RX, EVT_LB_RETURN, 480))
+    tag = 0x400
+    steps = [(False, RESET_SLOTS[step % 3]) for step in range(RESET_STEPS)]
+    steps += [(True, RESET_SLOTS[step % 3]) for step in range(MBIST_STEPS)]
+    for mbist, slots in steps:
+        run.control_waits_for_port(ATX)
+        run.control_waits_for_port(FRX)
+        if mbist:
+            run.ctl(C_MBIST, 8)
+            run.ctl(C_WAIT_MBIST, 0)
+            run.ctl(C_CHECK_MBIST, 2)
+            run.time["ctl"] += 5800
+            run.chip.reset()
+            run.chip.cycles = run.time["ctl"]
+            run.chip.next_tick = run.chip.cycles + 1458 * SLOT_CYCLES
+            run.chip.tick_start = run.chip.cycles
+        else:
+            run.reset(20, offset_ps=4000)
+        run.port_waits_for_control(ATX)
+        run.port_waits_for_control(FRX)
+
+        # in tick 0: the tick length, the connections and their loopbacks, returned at once
+        run.wait_ready(ATX)
+        run.reg_write(0x02, slots, tag=0x03)
+        early = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS, tag=0x04)
+        late = run.conn_add(RX, *LATE_KEY, settings=E2E_END | EVENTS, tag=0x05)
+        assert (early, late) == (0, 480)
+        for conn, key in ((early, EARLY_KEY), (late, LATE_KEY)):
+            loopback_return(run, RX, conn, key, tag)
+            tag += 1
+
+        # the early event leaves at its visit in tick 1; the late one waits at a full queue from its visit
+        run.tick_wait(HELD_FROM, 0)
+        hold_ready(run, 1, 0)
+        run.port_waits_for_control(ATX)
+        for n in range(HELD_RESPONSES):
+            run.reg_read(0x00, tag=0x90 + n, wait=False)
+        run.control_waits_for_port(ATX)
+        run.tick_wait_swept(-SWEEP_RELEASE, SWEEP_RELEASE + 50)
+        hold_ready(run, 1, 1)
+        run.drain_commands()
+        run.sync()
+
+        # the event leaves a slot after the last response
+        run.wait_cycles("ctl", 2 * SLOT_CYCLES)
+    run.end()
+    return run
+
+
+@case
+def stamp_both_directions():
+    """The same connection number in both directions with a loopback returned in each: two rounds taken at the
+    scans' visits, then four held behind a full queue, so that both directions offer an event in the cycle in
+    which the queue frees."""
+    run = Case("stamp_both_directions", 200000)
+    stamp_start(run, 24)
+    conns = [run.conn_add(direction, *LATE_KEY, settings=E2E_END | EVENTS) for direction in (RX, TX)]
+    assert conns == [480, 480]
+    run.drain_commands()
+    run.sync()
+    run.ctl(C_BOTH_DIRECTIONS, 6)
+    run.tick_wait(200, 0)
+    tag = 0x200
+    for release in (None, None, 460, 445, 430, 415):
+        for direction in (RX, TX):
+            loopback_return(run, direction, 480, LATE_KEY, tag)
+            tag += 1
+        if release is None:
+            run.tick_wait(200, 400)
+        else:
+            held_take(run, release)
+    run.wait_cycles("ctl", 2 * 24 * SLOT_CYCLES)
+    run.sync()
+    run.end()
+    return run
+
+
+@case
+def stamp_held():
+    """Events that wait for arx: a transmit LOC and, a tick later, a receive AIS declared while arx_ready is low with
+    the response queue full, released three ticks after the AIS; then a loopback whose event waits behind a run of
+    responses across a tick start."""
+    run = Case("stamp_held", 250000)
+    stamp_start(run, 24)
+    tick = 24 * SLOT_CYCLES
+    ais = run.conn_add(RX, 9, 90, settings=E2E_END | EVENTS)
+    loc = run.conn_add(TX, 9, 91, settings=CC_SINK | EVENTS)
+    returned = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS)
+    run.drain_commands()
+    run.sync()
+
+    # continuity on the transmit connection stops early in a tick, so LOC is declared three ticks later
+    run.tick_wait(400, 0)
+    run.port_waits_for_control(ATX)
+    for n in range(3):
+        run.send(ATX, oam(9, 91, 5, OAM_CC))
+        run.idle_bytes(ATX, 200)
+    run.control_waits_for_port(ATX)
+
+    # arx held from the tick before the LOC, with one response more than the port, the builder and the queue keep
+    run.tick_wait(-500, tick)
+    hold_ready(run, 1, 0)
+    run.port_waits_for_control(ATX)
+    for n in range(HELD_RESPONSES + 1):
+        run.reg_read(0x00, tag=0xA0 + n, wait=False, droppable=n == HELD_RESPONSES)
+    run.control_waits_for_port(ATX)
+
+    # AIS on the receive connection a tick after the LOC, then arx released three ticks later
+    run.tick_wait(300, 2 * tick)
+    run.port_waits_for_control(FRX)
+    run.send(FRX, oam(9, 90, 5, OAM_AIS))
+    run.control_waits_for_port(FRX)
+    run.tick_wait(900, 2 * tick)
+    hold_ready(run, 1, 1)
+    run.drain_commands()
+    run.sync()
+
+    # AIS clears three ticks after its cell; a CC cell clears the LOC
+    run.wait_cycles(ATX, 4 * tick)
+    run.send(ATX, oam(9, 91, 5, OAM_CC))
+    run.wait_cycles(ATX, 2 * tick)
+    run.sync()
+
+    # responses back to back on atx from before a tick start to after it, with a loopback waiting
+    run.tick_wait(300, 0)
+    loopback_return(run, RX, returned, EARLY_KEY, 0x300)
+    run.tick_wait(-6 * SLOT_CYCLES, 8 * SLOT_CYCLES)
+    run.port_waits_for_control(ATX)
+    for n in range(10):
+        run.reg_read(0x00, tag=0xB0 + n)
+    run.drain_commands()
+    run.sync()
+    run.reg_read(counter("RSP_DROPS"), tag=0xBF, capture=1, mask=MASK_DATA)
+    run.drain_commands()
+    run.ctl(C_CHECK_SKIPS, (1 << 8) | (2 << 4) | ARX)
+    run.end()
+    return run
+
+
+@case
+def stamp_wrap():
+    """256 ticks of 24 slots: events taken at their scan visits in ticks 252 to 255, then in tick 255 two held
+    behind a full queue and released 146 cycles before tick 256 starts, so that the first is taken about then."""
+    run = Case("stamp_wrap", 600000)
+    stamp_start(run, 24)
+    early = run.conn_add(RX, *EARLY_KEY, settings=E2E_END | EVENTS)
+    late = run.conn_add(RX, *LATE_KEY, settings=E2E_END | EVENTS)
+    later = run.conn_add(RX, *LATER_KEY, settings=E2E_END | EVENTS)
+    assert (early, late, later) == (0, 480, 481)
+    run.drain_commands()
+    run.sync()
+    run.ctl(C_WRAP_CHECK, 1)
+
+    run.tick_wait_at(252, 200)
+    run.port_waits_for_control(FRX)
+    run.port_waits_for_control(ATX)
+    tag = 0x500
+    for tick in (252, 253, 254):
+        loopback_return(run, RX, later, LATER_KEY, tag)
+        tag += 1
+        if tick == 254:
+            loopback_return(run, RX, early, EARLY_KEY, tag)
+            tag += 1
+        run.tick_wait(200, 400)
+
+    # in tick 255 the first connection's event leaves at its visit, and 480 and 481 wait behind a full queue
+    for number, key in ((late, LATE_KEY), (later, LATER_KEY)):
+        loopback_return(run, RX, number, key, tag)
+        tag += 1
+    held_take(run, SWEEP_RELEASE)
+    run.wait_cycles("ctl", 2 * 24 * SLOT_CYCLES)
+    run.sync()
+    run.reg_read(0x00, tag=0x5F)
+    run.drain_commands()
+    run.end()
+    return run
+
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
diff -ruN a/model/oam_model.py b/model/oam_model.py
--- a/model/oam_model.py
+++ b/model/oam_model.py
@@ -16,7 +16,7 @@
 EVT_AIS_ON, EVT_AIS_OFF, EVT_RDI_ON, EVT_RDI_OFF, EVT_LOC_ON, EVT_LOC_OFF, EVT_LB_RETURN = range(1, 8)
 
 BLOCK_CELLS = (128, 256, 512, 1024)
-ID_VALUE = 0x4F414D01
+ID_VALUE = 0x4F414D02
 
 REGISTERS = {
     0x10: "RX_FIFO_DROPS", 0x11: "TX_FIFO_DROPS", 0x12: "RSP_DROPS", 0x13: "ADD_REFUSED",
@@ -127,8 +127,11 @@
     return config_cell([opcode | 0x80, tag, status] + data)
 
 
-def event_cell(direction, code, conn):
-    return config_cell([0xE0, 0, (direction << 4) | code, conn >> 8, conn & 0xFF, 0, 0, 0, 0, 0, 0])
+def event_cell(direction, code, conn, causes=()):
+    """An alarm event; byte 5, the tick of report, is left at 0 here and checked by the bench against its window."""
+    cell = config_cell([0xE0, 0, (direction << 4) | code, conn >> 8, conn & 0xFF, 0, 0, 0, 0, 0, 0])
+    cell.causes = tuple(causes)
+    return cell
 
 
 # lookup
@@ -159,7 +162,7 @@
 class Context:
     FLAG_NAMES = ("cc_source", "cc_sink", "seg_end", "e2e_end", "lb_end", "rdi_gen", "events")
 
-    def __init__(self, settings, tick):
+    def __init__(self, settings, tick, source=None):
         self.settings = settings & 0x7F
         self.provisioned = 1
         self.ais = self.rdi = self.loc = self.lb_done = 0
@@ -167,6 +170,23 @@
         self.rx_tick = self.tx_tick = self.ais_tick = self.rdi_tick = tick
         self.lb_tag = 0
 
+        # the cell or command that set each stamp, and the causes of each state's change since its last report
+        self.stamp_source = {"rx": source, "ais": source, "rdi": source}
+        self.causes = {}
+
+    def change(self, name, value, causes):
+        """Set a reported state; a change away from its reported copy keeps the causes of the first such change."""
+        if getattr(self, name) == value:
+            return
+        setattr(self, name, value)
+        if name == "lb_done" or value != getattr(self, name + "_reported"):
+            self.causes.setdefault(name, list(causes))
+        else:
+            self.causes.pop(name, None)
+
+    def reported(self, name):
+        return [cause for cause in self.causes.pop(name, []) if cause[0] is not None]
+
     def flag(self, name):
         return (self.settings >> self.FLAG_NAMES.index(name)) & 1
 
@@ -235,6 +255,7 @@
 
     def __init__(self):
         self.outputs = {RX: [], TX: []}
+        self.command_source = None
         self.reset()
 
     def reset(self):
@@ -275,12 +296,13 @@
             context = direction.contexts[conn]
             if context is None or not context.provisioned:
                 continue
+            # the scan changes these states 3 ticks after the cell that set their stamp
             if context.flag("cc_sink") and tick - context.rx_tick >= 3:
-                context.loc = 1
+                context.change("loc", 1, [(context.stamp_source["rx"], 3)])
             if tick - context.ais_tick >= 3:
-                context.ais = 0
+                context.change("ais", 0, [(context.stamp_source["ais"], 3)])
             if tick - context.rdi_tick >= 3:
-                context.rdi = 0
+                context.change("rdi", 0, [(context.stamp_source["rdi"], 3)])
             if context.flag("cc_source") and tick - context.tx_tick >= 2:
                 self.emit(direction.index, oam_cell(direction.header_of(conn), [OAM_CC]), "built", conn)
             if context.flag("rdi_gen") and (context.ais or context.loc):
@@ -290,17 +312,22 @@
                 if context.ais != context.ais_reported:
                     code = EVT_AIS_ON if context.ais else EVT_AIS_OFF
                     context.ais_reported = context.ais
+                    causes = context.reported("ais")
                 elif context.rdi != context.rdi_reported:
                     code = EVT_RDI_ON if context.rdi else EVT_RDI_OFF
                     context.rdi_reported = context.rdi
+                    causes = context.reported("rdi")
                 elif context.loc != context.loc_reported:
                     code = EVT_LOC_ON if context.loc else EVT_LOC_OFF
                     context.loc_reported = context.loc
+                    causes = context.reported("loc")
                 elif context.lb_done:
                     code = EVT_LB_RETURN
                     context.lb_done = 0
+                    causes = context.reported("lb_done")
                 if code is not None:
-                    self.emit(RX, event_cell(direction.index, code, conn), "event", conn)
+                    assert causes, f"event {code} of connection {conn} in direction {direction.index} has no cause"
+                    self.emit(RX, event_cell(direction.index, code, conn, causes), "event", conn)
 
     # cells
     def receive(self, direction_index, cell):
@@ -336,10 +363,12 @@
             if conn is None:
                 continue
             context = direction.contexts[conn]
+            source = getattr(cell, "source", None)
             context.rx_tick = self.tick
             context.tx_tick = self.tick
-            context.loc = 0
-            context.ais = 0
+            context.stamp_source["rx"] = source
+            context.change("loc", 0, [(source, 0)])
+            context.change("ais", 0, [(source, 0), (context.stamp_source["ais"], 3)])
             if pti < 4:
                 fpm = self.count_block(direction, conn, cell)
                 if fpm is not None:
@@ -382,16 +411,20 @@
     def oam_effect(self, direction, conn, cell, terminated):
         context = direction.contexts[conn]
         kind = cell.payload[0]
+        source = getattr(cell, "source", None)
         if kind == OAM_CC:
             context.rx_tick = self.tick
-            context.loc = 0
-            context.ais = 0
+            context.stamp_source["rx"] = source
+            context.change("loc", 0, [(source, 0)])
+            context.change("ais", 0, [(source, 0), (context.stamp_source["ais"], 3)])
         elif kind == OAM_AIS:
-            context.ais = 1
+            context.change("ais", 1, [(source, 0)])
             context.ais_tick = self.tick
+            context.stamp_source["ais"] = source
         elif kind == OAM_RDI:
-            context.rdi = 1
+            context.change("rdi", 1, [(source, 0)])
             context.rdi_tick = self.tick
+            context.stamp_source["rdi"] = source
         elif kind == OAM_LB:
             indication = cell.payload[1] & 1
             tag = cell.payload[2] << 8 | cell.payload[3]
@@ -400,7 +433,7 @@
                           conn)
             elif not indication and context.lb_pending and tag == context.lb_tag:
                 context.lb_pending = 0
-                context.lb_done = 1
+                context.change("lb_done", 1, [(source, 0)])
         elif kind == OAM_FPM:
             block = direction.blocks[conn]
             if block.sink:
@@ -472,7 +505,7 @@
                 else:
                     conn = base + free[0]
                     direction.entries[conn] = (vp, vpi, vci)
-                    direction.contexts[conn] = Context(args[5], self.tick)
+                    direction.contexts[conn] = Context(args[5], self.tick, self.command_source)
                     direction.blocks[conn] = Block(args[6])
                     data = [conn >> 8, conn & 0xFF]
         elif opcode in (0x04, 0x05, 0x06, 0x07, 0x08, 0x0A):
