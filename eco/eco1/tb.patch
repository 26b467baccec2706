diff -ruN a/tb/varberga_oam_tb.sv b/tb/varberga_oam_tb.sv
--- a/tb/varberga_oam_tb.sv
+++ b/tb/varberga_oam_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] S_WAIT_RSP_START = 8'h0e;
   localparam logic [7:0] S_GAPS_ON = 8'h0f;
   localparam logic [7:0] S_GAPS_OFF = 8'h10;
+  localparam logic [7:0] S_TICK_ALIGN = 8'h11;
 
   // control ops
   localparam logic [7:0] C_END = 8'h00;
@@ -56,6 +57,11 @@
   localparam logic [7:0] C_BACKLOG_LIMIT = 8'h17;
   localparam logic [7:0] C_READY_SPAN = 8'h18;
   localparam logic [7:0] C_FPM_MONITOR = 8'h19;
+  localparam logic [7:0] C_TICK_WAIT = 8'h1a;
+  localparam logic [7:0] C_EDGE_SWEEP = 8'h1b;
+  localparam logic [7:0] C_PUSH_SWEEP = 8'h1d;
+  localparam logic [7:0] C_BOTH_DIRECTIONS = 8'h1e;
+  localparam logic [7:0] C_WRAP_CHECK = 8'h1f;
 
   localparam int FRX = 0;
   localparam int ATX = 1;
@@ -133,6 +139,8 @@
   logic [31:0] keys_load [KEY_DEPTH];
 
   string test_name;
+  string next_name;
+  int case_number;
   real period_ns;
   real port_half_ns [2];
   real port_phase_ns [2];
@@ -196,6 +204,342 @@
   longint gap_total [2];
   int gap_at [2][53];
 
+  // tick count at the pins
+  localparam int WINDOW_DEPTH = 4096;
+  localparam int SCHEDULE_LIMIT = 64;
+  localparam int TICK_RESET_SLOTS = 1458;
+  localparam int TICK_MIN_SLOTS = 24;
+  localparam int MBIST_TICK_CYCLES = 522;
+  localparam real RECOVERY_NS = 1.0;
+
+  // One reading of the tick count within an epoch, which begins with a
+  // functional reset or an MBIST run. Each TICK_SLOTS write is kept at the
+  // first slot's second-last cycle from which it can hold, because only
+  // those cycles decide where a tick ends.
+  class TickSchedule;
+    int epoch;
+    longint origin;
+    longint lost_from;
+    longint write_at [$];
+    int write_slots [$];
+
+    function new(input int epoch_number, input longint first_cycle);
+      epoch = epoch_number;
+      origin = first_cycle;
+      lost_from = 64'h7fff_ffff_ffff_ffff;
+    endfunction
+
+    function TickSchedule copy();
+      TickSchedule other;
+      other = new(epoch, origin);
+      other.lost_from = lost_from;
+      other.write_at = write_at;
+      other.write_slots = write_slots;
+      return other;
+    endfunction
+
+    function int slots_at(input longint at);
+      int value;
+      value = TICK_RESET_SLOTS;
+      foreach (write_at[i]) if (write_at[i] <= at) value = write_slots[i];
+      return value;
+    endfunction
+
+    function logic writes_after(input longint at);
+      foreach (write_at[i]) if (write_at[i] > at) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // tick of the cycle at, the cycle in which that tick starts and the one in which the next starts
+    function void locate(input longint at, output longint tick, output longint start, output longint next);
+      longint first;
+      longint count;
+      first = origin;
+      count = 0;
+      tick = -1;
+      start = -1;
+      next = origin;
+      if (at < origin) return;
+      forever begin
+        longint length;
+        if (!writes_after(first)) begin
+          length = 80 * longint'(slots_at(first));
+          count += (at - first) / length;
+          first += ((at - first) / length) * length;
+        end else begin
+          int slot;
+          slot = 1;
+          while (slot < slots_at(first + 80 * longint'(slot) - 2)) slot++;
+          length = 80 * longint'(slot);
+        end
+        if (at < first + length) begin
+          tick = count;
+          start = first;
+          next = first + length;
+          return;
+        end
+        first += length;
+        count++;
+      end
+    endfunction
+
+    // tick starts from the tick that holds cycle from up to the first start at or after cycle to
+    function void starts(input longint from, input longint to, ref longint found [$]);
+      longint at;
+      found = {};
+      at = from;
+      forever begin
+        longint tick;
+        longint start;
+        longint next;
+        locate(at, tick, start, next);
+        found.push_back(start);
+        if (start >= to) return;
+        at = next;
+      end
+    endfunction
+
+    function longint tick_at(input longint at);
+      longint tick;
+      longint start;
+      longint next;
+      locate(at, tick, start, next);
+      return tick;
+    endfunction
+  endclass
+
+  TickSchedule schedules [$];
+  int epoch;
+  int epochs;
+  int epoch_overflow [$];
+
+  // commands seen on atx, waiting for their responses on arx
+  logic [7:0] command_opcode [$];
+  logic [7:0] command_tag [$];
+  logic [7:0] command_register [$];
+  logic [31:0] command_value [$];
+  longint command_last [$];
+
+  // whole cells sent on each port, by number, and the cycle and epoch of each last byte
+  longint cell_last [2][$];
+  int cell_epoch [2][$];
+  longint cell_launch [2];
+  int cell_launch_epoch [2];
+
+  // alarm event cells seen on arx
+  logic [23:0] event_key [$];
+  logic [7:0] event_stamp [$];
+  logic [39:0] event_rest [$];
+  longint event_launch [$];
+  int event_epoch [$];
+  logic [95:0] windows [WINDOW_DEPTH];
+
+  // The cycle that holds a time, where cycle n starts with the nth rising
+  // edge. Edges are placed to the picosecond, so a thousandth of a cycle is
+  // allowed either way.
+  function automatic longint cycle_at(input real when);
+    return longint'($floor(when / period_ns + 0.5 + 1.0e-3));
+  endfunction
+
+  function automatic real edge_time(input longint edge_number);
+    return (real'(edge_number) - 0.5) * period_ns;
+  endfunction
+
+  function automatic void start_epoch(input longint origin, input logic either_edge);
+    TickSchedule schedule;
+    epochs++;
+    epoch = epochs;
+    schedule = new(epoch, origin);
+    schedules.push_back(schedule);
+    if (either_edge) begin
+      schedule = new(epoch, origin + 1);
+      schedules.push_back(schedule);
+    end
+  endfunction
+
+  // Tick 0 starts with edge 3, where edge 1 sees rst_n high. A rise within
+  // the recovery time before an edge may be seen at that edge or the next.
+  always @(posedge rst_n) begin
+    longint first;
+    first = longint'($ceil($realtime / period_ns + 0.5 - 1.0e-3));
+    if (test_mode !== 1'b0 || period_ns < 1.0) epoch = -1;
+    else start_epoch(first + 2, edge_time(first) - $realtime <= RECOVERY_NS);
+  end
+
+  always @(negedge rst_n) epoch = -1;
+  always @(posedge mbist_start) epoch = -1;
+  always @(posedge mbist_done) if (rst_n === 1'b1) start_epoch(cycle_at($realtime) - MBIST_TICK_CYCLES, 1'b0);
+
+  // A TICK_SLOTS write is held from some cycle between the command's last
+  // byte and the response's first byte. Each reading of the epoch splits
+  // into one for each slot whose second-last cycle can be the first to hold it.
+  function automatic void tick_write(input logic [31:0] value, input longint first, input longint last);
+    int slots;
+    int count;
+    TickSchedule kept [$];
+    slots = int'(value[15:0]) < TICK_MIN_SLOTS ? TICK_MIN_SLOTS : int'(value[15:0]);
+    count = 0;
+    foreach (schedules[i]) begin
+      TickSchedule schedule;
+      longint held;
+      schedule = schedules[i];
+      if (schedule.epoch != epoch) begin
+        kept.push_back(schedule);
+        continue;
+      end
+      held = schedule.origin + 78 + 80 * ((first - schedule.origin - 78 + 79) / 80);
+      if (first < schedule.origin) held = schedule.origin + 78;
+      // branches that end the tick in progress at the same cycle are one reading
+      begin
+        TickSchedule branches [$];
+        longint earliest;
+        earliest = held;
+        forever begin
+          TickSchedule branch;
+          logic same;
+          branch = schedule.copy();
+          branch.write_at.push_back(held);
+          branch.write_slots.push_back(slots);
+          same = 1'b0;
+          foreach (branches[b]) begin
+            longint mine [$];
+            longint theirs [$];
+            branch.starts(earliest, held, mine);
+            branches[b].starts(earliest, held, theirs);
+            if (mine == theirs) same = 1'b1;
+          end
+          if (!same) branches.push_back(branch);
+          if (held >= last) break;
+          held += 80;
+        end
+        foreach (branches[b]) kept.push_back(branches[b]);
+        count += branches.size();
+      end
+    end
+    if (count > SCHEDULE_LIMIT) begin
+      epoch_overflow.push_back(epoch);
+      kept = {};
+      foreach (schedules[i]) if (schedules[i].epoch != epoch) kept.push_back(schedules[i]);
+    end
+    schedules = kept;
+  endfunction
+
+  function automatic void tick_lost(input longint from);
+    foreach (schedules[i]) if (schedules[i].epoch == epoch && schedules[i].lost_from > from) schedules[i].lost_from = from;
+  endfunction
+
+  // a configuration cell sent whole on atx
+  function automatic void command_sent(input logic [127:0] desc, input real last_byte);
+    if (desc[119:108] != 12'd0 || desc[107:92] != 16'd31) return;
+    command_opcode.push_back(desc[87:80]);
+    command_tag.push_back(desc[79:72]);
+    command_register.push_back(desc[71:64]);
+    command_value.push_back(desc[63:32]);
+    command_last.push_back(cycle_at(last_byte));
+  endfunction
+
+  // A response answers the oldest command of its opcode and tag; commands
+  // before it were dropped. A TICK_SLOTS write without a response leaves the
+  // tick count unknown from its last byte on.
+  function automatic void response_seen(input logic [127:0] seen, input longint launch);
+    while (command_opcode.size() != 0) begin
+      logic [7:0] opcode;
+      logic [7:0] tag;
+      logic [7:0] register;
+      logic [31:0] value;
+      longint last;
+      opcode = command_opcode.pop_front();
+      tag = command_tag.pop_front();
+      register = command_register.pop_front();
+      value = command_value.pop_front();
+      last = command_last.pop_front();
+      if ({1'b1, opcode[6:0]} == seen[87:80] && tag == seen[79:72]) begin
+        if (opcode == 8'h01 && register == 8'h02 && seen[71:64] == 8'h00) tick_write(value, last, launch);
+        return;
+      end
+      if (opcode == 8'h01 && register == 8'h02) tick_lost(last);
+    end
+  endfunction
+
+  function automatic longint current_tick(input longint at);
+    foreach (schedules[i]) if (schedules[i].epoch == epoch && epoch >= 0) return schedules[i].tick_at(at);
+    return -1;
+  endfunction
+
+  // The drain behind a held queue has no latency that the pins fix, so a
+  // sweep follows its own events. Each event taken in the tick of its first
+  // byte moves the next release earlier, each taken in the tick before moves
+  // it later, by two cycles until the first turn and by one after it.
+  longint sweep_lead;
+  int sweep_step;
+  int sweep_last;
+
+  function automatic void sweep_follow(input logic [7:0] stamp, input longint launch);
+    longint tick;
+    int way;
+    tick = current_tick(launch);
+    if (tick < 0) return;
+    if (stamp == 8'(tick)) way = 1;
+    else if (stamp == 8'(tick - 1)) way = -1;
+    else return;
+    if (sweep_last != 0 && way != sweep_last) sweep_step = 1;
+    sweep_last = way;
+    sweep_lead += way * sweep_step;
+  endfunction
+
+  // the start of a tick, where every reading of the epoch agrees on it
+  function automatic longint tick_start(input longint tick, output logic known);
+    longint boundary;
+    known = 1'b0;
+    boundary = -1;
+    if (tick < 0) return -1;
+    foreach (schedules[i]) begin
+      longint at;
+      longint found;
+      longint start;
+      longint next;
+      if (schedules[i].epoch != epoch || epoch < 0) continue;
+      at = schedules[i].origin;
+      found = 0;
+      while (found < tick) begin
+        schedules[i].locate(at, found, start, next);
+        at = next;
+        found++;
+      end
+      if (at >= schedules[i].lost_from) return -1;
+      if (boundary < 0) begin
+        boundary = at;
+        known = 1'b1;
+      end else if (boundary != at) begin
+        known = 1'b0;
+      end
+    end
+    return boundary;
+  endfunction
+
+  // the start of the first tick at or after a cycle, where every reading of the epoch agrees on it
+  function automatic longint next_boundary(input longint from, output logic known);
+    longint boundary;
+    known = 1'b0;
+    boundary = -1;
+    foreach (schedules[i]) begin
+      longint tick;
+      longint start;
+      longint next;
+      if (schedules[i].epoch != epoch || epoch < 0) continue;
+      schedules[i].locate(from, tick, start, next);
+      if (start == from) next = from;
+      if (from >= schedules[i].lost_from) return -1;
+      if (boundary < 0) begin
+        boundary = next;
+        known = 1'b1;
+      end else if (boundary != next) begin
+        known = 1'b0;
+      end
+    end
+    return boundary;
+  endfunction
+
   function automatic void fail(input string message);
     errors++;
     if (errors <= ERROR_LIMIT) $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
@@ -320,6 +664,11 @@
       probe_slots[port].push_back(backlog_slots);
     end
     if (record[129]) command_end.push_back($realtime + port_half_ns[port] / 2.0);
+    if (length == 53) begin
+      cell_last[port].push_back(cycle_at($realtime + port_half_ns[port] / 2.0));
+      cell_epoch[port].push_back(epoch);
+      if (port == ATX) command_sent(desc, $realtime + port_half_ns[port] / 2.0);
+    end
   endtask
 
   task automatic drive_port(input int port);
@@ -331,8 +680,11 @@
       index++;
       case (record[159:152])
         S_END: begin
+          int ended;
           flags[4094 + port] = 1'b1;
-          forever put_byte(port, 1'b0, 1'b0, 8'h00);
+          ended = case_number;
+          while (case_number == ended) put_byte(port, 1'b0, 1'b0, 8'h00);
+          index = 0;
         end
         S_CELL: send_cell(port, record, record[127:0], 53);
         S_TRUNC: send_cell(port, record, record[127:0], int'(record[143:138]));
@@ -359,6 +711,28 @@
           if (level == record[0]) put_byte(port, 1'b0, 1'b0, 8'h00);
         end
         S_WAIT_READY: while (atx_ready !== 1'b1) put_byte(port, 1'b0, 1'b0, 8'h00);
+
+        // The next cell's first byte is captured a given time after the core
+        // edge that lies a given number of cycles from the next tick start.
+        // The port clock is moved to put an edge there.
+        S_TICK_ALIGN: begin
+          longint boundary;
+          logic known;
+          real target;
+          real shift;
+          boundary = next_boundary(cycle_at($realtime) + longint'(record[55:32]), known);
+          target = edge_time(boundary + longint'($signed(record[31:0]))) + real'(record[71:56]) / 1000.0;
+          if (!known || target < $realtime + 6.0 * port_half_ns[port]) begin
+            fail($sformatf("%s: tick start not known exactly, or too near, for an aligned cell (stimulus record %0d)",
+                           port == FRX ? "frx" : "atx", index - 1));
+          end else begin
+            shift = target - port_next_edge[port];
+            shift = shift - port_half_ns[port] * $floor(shift / port_half_ns[port] + 0.5);
+            port_next_edge[port] = port_next_edge[port] + shift;
+            put_byte(port, 1'b0, 1'b0, 8'h00);
+            while (port_next_edge[port] + port_half_ns[port] < target - 0.001) put_byte(port, 1'b0, 1'b0, 8'h00);
+          end
+        end
         S_WAIT_RSP_START: while (responses_started < int'(record[31:0])) put_byte(port, 1'b0, 1'b0, 8'h00);
         S_GAPS_ON: begin
           gaps_on[port] = 1'b1;
@@ -547,6 +921,319 @@
     end
   endfunction
 
+  // The stamp must lie, modulo 256, between the tick of the first scan pass
+  // that can see the change and the tick in which the event's first byte
+  // leaves arx. The model gives, for each event, the cells from whose last
+  // byte the first such pass can start, each with a number of ticks added,
+  // and the window opens at the earliest. Every event of an epoch must fit
+  // one reading of its tick count.
+  function automatic logic window_fits(input TickSchedule schedule, input int index, input logic [95:0] record,
+                                       output string reason, output longint taken);
+    longint low;
+    longint high;
+    longint stamp;
+    low = -1;
+    high = schedule.tick_at(event_launch[index]);
+    reason = "";
+    taken = -1;
+    if (event_launch[index] >= schedule.lost_from) begin
+      reason = "the tick count is unknown after a TICK_SLOTS write without a response";
+      return 1'b0;
+    end
+    for (int term = 0; term < 2; term++) begin
+      logic [31:0] cause;
+      int port;
+      int number;
+      longint opens;
+      cause = record[63 - 32 * term -: 32];
+      if (!cause[31]) continue;
+      port = int'(cause[30]);
+      number = int'(cause[27:0]);
+      if (number >= cell_last[port].size()) begin
+        reason = $sformatf("its cause, cell %0d on %s, was never sent whole", number, port == FRX ? "frx" : "atx");
+        return 1'b0;
+      end
+      if (cell_epoch[port][number] != event_epoch[index]) begin
+        reason = $sformatf("its cause, cell %0d on %s, lies before the last reset", number, port == FRX ? "frx" : "atx");
+        return 1'b0;
+      end
+      opens = schedule.tick_at(cell_last[port][number]) + longint'(cause[29:28]);
+      if (low < 0 || opens < low) low = opens;
+    end
+    if (low < 0) begin
+      reason = "the model gives no cause";
+      return 1'b0;
+    end
+    if (high < low) begin
+      reason = $sformatf("its window would close at tick %0d before it opens at %0d", high, low);
+      return 1'b0;
+    end
+    if (high - low > 255) begin
+      reason = $sformatf("its window spans %0d ticks", high - low + 1);
+      return 1'b0;
+    end
+    stamp = longint'(event_stamp[index]);
+    taken = low + ((stamp - low) % 256 + 256) % 256;
+    if (taken > high) begin
+      reason = $sformatf("stamp %0d outside ticks %0d to %0d (%0d to %0d modulo 256)", stamp, low, high, low % 256,
+                         high % 256);
+      taken = -1;
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic string event_name(input int index);
+    string direction;
+    if (event_key[index][20]) direction = "transmit";
+    else direction = "receive";
+    return $sformatf("%s event %0d of connection %0d, stamp %0d, first byte in cycle %0d", direction,
+                     event_key[index][19:16], event_key[index][15:0], event_stamp[index], event_launch[index]);
+  endfunction
+
+  // per event, from the reading of its epoch that fits best: the tick of the
+  // take, the tick of the first byte and the cycle in which that tick starts
+  longint event_taken [$];
+  longint event_high [$];
+  longint event_high_start [$];
+  logic [23:0] edge_keys [$];
+  logic [23:0] push_keys [$];
+  int push_tags [$];
+  int push_steps [$];
+  int both_least;
+  int wrap_least;
+  logic [7:0] response_tag [$];
+  longint response_launch [$];
+
+  function automatic void stamp_checks();
+    int record_of [$];
+    logic used [WINDOW_DEPTH];
+    int checked;
+    foreach (used[j]) used[j] = 1'b0;
+    event_taken = {};
+    event_high = {};
+    event_high_start = {};
+
+    // each event takes the model's next window record of its key
+    foreach (event_key[i]) begin
+      int found;
+      found = -1;
+      for (int j = 0; j < WINDOW_DEPTH && windows[j][95:88] == 8'h01; j++) begin
+        if (!used[j] && windows[j][87:64] == event_key[i]) begin
+          found = j;
+          used[j] = 1'b1;
+          break;
+        end
+      end
+      record_of.push_back(found);
+      event_taken.push_back(-1);
+      event_high.push_back(-1);
+      event_high_start.push_back(-1);
+      if (found < 0) fail($sformatf("%s has no report window from the model", event_name(i)));
+      if (event_rest[i] != 40'h0) fail($sformatf("%s: bytes 6 to 10 are %010x, not zero", event_name(i), event_rest[i]));
+    end
+
+    checked = 0;
+    for (int which = 1; which <= epochs; which++) begin
+      int members [$];
+      int best_misses;
+      int best;
+      int readings;
+      longint last_taken;
+      foreach (event_key[i]) if (event_epoch[i] == which && record_of[i] >= 0) members.push_back(i);
+      if (members.size() == 0) continue;
+      readings = 0;
+      best = -1;
+      best_misses = members.size() + 1;
+      foreach (schedules[s]) begin
+        int misses;
+        if (schedules[s].epoch != which) continue;
+        readings++;
+        misses = 0;
+        foreach (members[k]) begin
+          string reason;
+          longint taken;
+          if (!window_fits(schedules[s], members[k], windows[record_of[members[k]]], reason, taken)) misses++;
+        end
+        if (misses < best_misses) begin
+          best_misses = misses;
+          best = s;
+        end
+      end
+      if (best < 0) begin
+        fail($sformatf("%0d events after reset %0d, whose tick count is unknown%s", members.size(), which,
+                       epoch_overflow.size() != 0 ? " (too many readings of its TICK_SLOTS writes)" : ""));
+        continue;
+      end
+      $display("stamps after reset %0d: %0d events, %0d outside their windows in the best of %0d readings",
+               which, members.size(), best_misses, readings);
+
+      // the queue keeps the order of its takes, so stamps never go back along arx
+      last_taken = -1;
+      foreach (members[k]) begin
+        string reason;
+        longint taken;
+        longint tick;
+        longint start;
+        longint next;
+        int i;
+        i = members[k];
+        if (!window_fits(schedules[best], i, windows[record_of[i]], reason, taken)) begin
+          fail($sformatf("%s: %s", event_name(i), reason));
+          continue;
+        end
+        checked++;
+        schedules[best].locate(event_launch[i], tick, start, next);
+        event_taken[i] = taken;
+        event_high[i] = tick;
+        event_high_start[i] = start;
+        if (taken < last_taken)
+          fail($sformatf("%s: taken in tick %0d, before the event ahead of it on arx (tick %0d)", event_name(i), taken,
+                         last_taken));
+        last_taken = taken;
+      end
+    end
+    if (event_key.size() != 0) $display("stamps: %0d of %0d events inside their report windows", checked, event_key.size());
+    foreach (edge_keys[k]) edge_sweep(edge_keys[k]);
+    foreach (push_keys[k]) push_sweep(push_keys[k], push_tags[k], push_steps[k]);
+    if (both_least > 0) both_directions();
+    if (wrap_least > 0) wrap_check();
+  endfunction
+
+  // an event taken in tick 255 and the next one on arx in tick 256, whose stamp is 0
+  function automatic void wrap_check();
+    int wraps;
+    wraps = 0;
+    for (int i = 0; i + 1 < event_key.size(); i++) begin
+      if (event_epoch[i] != event_epoch[i + 1] || event_taken[i] < 0 || event_taken[i + 1] < 0) continue;
+      if (event_taken[i] % 256 == 255 && event_taken[i + 1] == event_taken[i] + 1) begin
+        wraps++;
+        $display("stamp wrap: %s, then %s", event_name(i), event_name(i + 1));
+      end
+    end
+    if (wraps < wrap_least) fail($sformatf("stamp wrap: %0d events of tick 255 followed by one of tick 256", wraps));
+  endfunction
+
+  // The take is not seen at the pins. A sweep moves an event's take across
+  // tick starts in steps of a cycle, with the same cells ahead of it on arx,
+  // so its first byte leaves a fixed number of cycles D after the take.
+  // Each event bounds D from its stamp and the cycle of its first byte within
+  // its tick. Where one value of D is left, the events next to the bound show
+  // a take in the last cycle of a tick and one in the first.
+  function automatic void edge_sweep(input logic [23:0] key);
+    longint least;
+    longint most;
+    int count;
+    int last_cycle;
+    int first_cycle;
+    string offsets;
+    least = -1;
+    most = 64'h7fff_ffff_ffff_ffff;
+    count = 0;
+    offsets = "";
+    foreach (event_key[i]) begin
+      longint offset;
+      if (event_key[i] != key || event_taken[i] < 0) continue;
+      count++;
+      offset = event_launch[i] - event_high_start[i];
+      offsets = $sformatf("%s %0d%s", offsets, offset, event_taken[i] == event_high[i] ? "" : "-");
+      if (event_taken[i] == event_high[i]) begin
+        if (offset < most) most = offset;
+      end else if (event_taken[i] == event_high[i] - 1) begin
+        if (offset + 1 > least) least = offset + 1;
+      end else begin
+        fail($sformatf("%s: a sweep event taken more than a tick before its first byte", event_name(i)));
+      end
+    end
+    $display("tick edges of key %06x: %0d events, first byte at cycle (- for a take in the tick before):%s", key,
+             count, offsets);
+    if (least < 0 || most == 64'h7fff_ffff_ffff_ffff || least > most) begin
+      string bounds;
+      bounds = "";
+      if (least >= 0) bounds = $sformatf(" at least %0d", least);
+      if (most != 64'h7fff_ffff_ffff_ffff) bounds = $sformatf("%s at most %0d", bounds, most);
+      fail($sformatf("tick edges of key %06x: no take to first byte latency fits the sweep:%s", key, bounds));
+      return;
+    end
+    last_cycle = 0;
+    first_cycle = 0;
+    foreach (event_key[i]) begin
+      if (event_key[i] != key || event_taken[i] < 0 || least != most) continue;
+      if (event_taken[i] == event_high[i] - 1 && event_launch[i] - event_high_start[i] == least - 1) last_cycle++;
+      if (event_taken[i] == event_high[i] && event_launch[i] - event_high_start[i] == least) first_cycle++;
+    end
+    $display("tick edges of key %06x: take to first byte %0d to %0d cycles; takes in the last cycle of a tick %0d,%s",
+             key, least, most, last_cycle, $sformatf(" in the first cycle %0d", first_cycle));
+    if (last_cycle == 0 || first_cycle == 0)
+      fail($sformatf("tick edges of key %06x: no take shown in the last and the first cycle of a tick", key));
+  endfunction
+
+  // Step n sends a command whose response carries tag + n one cycle later
+  // than step n - 1, against an event whose take stays put. The queue takes
+  // no event in a cycle in which a response is pushed, so where the response
+  // leaves first in one step and the event in the next, the response of the
+  // first step was pushed in the cycle of the take.
+  function automatic void push_sweep(input logic [23:0] key, input int tag, input int steps);
+    int order [$];
+    int seen;
+    int flips;
+    string orders;
+    seen = 0;
+    orders = "";
+    foreach (event_key[i]) begin
+      int response;
+      if (event_key[i] != key) continue;
+      if (seen >= steps) break;
+      response = -1;
+      foreach (response_tag[r]) if (response_tag[r] == 8'(tag + seen)) response = r;
+      if (response < 0) begin
+        fail($sformatf("push sweep step %0d: no response with tag %02x", seen, 8'(tag + seen)));
+        order.push_back(-1);
+      end else begin
+        order.push_back(response_launch[response] < event_launch[i] ? 0 : 1);
+      end
+      orders = {orders, order[seen] == 0 ? " response" : order[seen] == 1 ? " event" : " none"};
+      seen++;
+    end
+    flips = 0;
+    for (int n = 0; n + 1 < order.size(); n++) if (order[n] == 0 && order[n + 1] == 1) flips++;
+    $display("push sweep of key %06x: %0d steps, first out:%s; responses pushed in the take cycle %0d", key, seen,
+             orders, flips);
+    if (seen != steps) fail($sformatf("push sweep of key %06x: %0d of %0d events seen", key, seen, steps));
+    if (flips == 0) fail($sformatf("push sweep of key %06x: no response pushed in the cycle of a take", key));
+  endfunction
+
+  // One tick count serves both directions, so events of the two directions
+  // taken in one tick carry the same stamp. Pairs are the same event of one
+  // connection number in both directions, back to back on arx. The second is
+  // taken after the first and before its own first byte, so where that byte
+  // leaves in the tick of the first take, both were taken in that tick.
+  function automatic void both_directions();
+    int pairs;
+    int same_tick;
+    string orders;
+    pairs = 0;
+    same_tick = 0;
+    orders = "";
+    for (int i = 0; i + 1 < event_key.size(); i++) begin
+      int j;
+      j = i + 1;
+      if (event_key[i][19:0] != event_key[j][19:0] || event_key[i][20] == event_key[j][20]) continue;
+      if (event_launch[j] - event_launch[i] > 160 || event_taken[i] < 0 || event_taken[j] < 0) continue;
+      pairs++;
+      orders = {orders, event_key[i][20] ? " tx" : " rx"};
+      if (event_taken[i] == event_high[j]) begin
+        same_tick++;
+        if (event_stamp[i] != event_stamp[j])
+          fail($sformatf("%s: stamp differs from the other direction's event of the same tick", event_name(j)));
+      end
+      i++;
+    end
+    $display("both directions: %0d pairs, first taken:%s; %0d pairs taken in one tick", pairs, orders, same_tick);
+    if (same_tick < both_least)
+      fail($sformatf("both directions: %0d pairs taken in one tick, at least %0d expected", same_tick, both_least));
+  endfunction
+
   function automatic void final_checks();
     for (int port = 0; port < 2; port++) begin
       for (int g = 1; g < GROUPS; g++) begin
@@ -577,6 +1264,7 @@
         fail($sformatf("%s: %0d runts, at most %0d expected", port == FTX ? "ftx" : "arx", runts[port],
                        runt_limit[port]));
     end
+    stamp_checks();
     foreach (skip_checks[k]) begin
       int code;
       int port;
@@ -701,6 +1389,8 @@
             end
             assembled[port] = 0;
             soc_time[port] = $realtime;
+            cell_launch[port] = cycle_at(last_change[port]);
+            cell_launch_epoch[port] = epoch;
             stray_ok[port] = 1'b0;
           end
           if (soc === 1'b1 || assembled[port] > 0) begin
@@ -760,8 +1450,20 @@
       $display("cell on %s matches no cell form:%s", port == FTX ? "ftx" : "arx", text);
     end
     if (port == ARX && seen[127:120] == KIND_OAM && seen[119:88] == 32'h000001f0) begin
-      if (seen[87:80] == 8'he0) events_seen++;
-      else if (seen[87]) responses_seen++;
+      if (seen[87:80] == 8'he0) begin
+        events_seen++;
+        event_key.push_back(seen[71:48]);
+        event_stamp.push_back(seen[47:40]);
+        event_rest.push_back(seen[39:0]);
+        event_launch.push_back(cell_launch[ARX]);
+        event_epoch.push_back(cell_launch_epoch[ARX]);
+        foreach (edge_keys[k]) if (edge_keys[k] == seen[71:48]) sweep_follow(seen[47:40], cell_launch[ARX]);
+      end else if (seen[87]) begin
+        responses_seen++;
+        response_seen(seen, cell_launch[ARX]);
+        response_tag.push_back(seen[79:72]);
+        response_launch.push_back(cell_launch[ARX]);
+      end
     end
     if (slot_window) begin
       if (slot_cells[port] == 0) slot_first[port] = when;
@@ -813,7 +1515,7 @@
     while (cycle < stop_at) @(posedge clk);
   endtask
 
-  task automatic finish_run();
+  task automatic end_case();
     final_checks();
     if (figures_on) begin
       if (slot_result > 0.0) $display("FIGURE slot_cycles %0.2f", slot_result);
@@ -847,6 +1549,10 @@
     if (command_end.size() != 0) fail($sformatf("%0d timed commands without a response", command_end.size()));
     $display("cells seen: ftx %0d, arx %0d; responses %0d, events %0d; cycles %0d", cells_seen[FTX], cells_seen[ARX],
              responses_seen, events_seen, cycle);
+  endtask
+
+  task automatic finish_run();
+    end_case();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     finished = 1'b1;
@@ -878,8 +1584,18 @@
             @(posedge clk);
           end
           wait_cycles(2000);
-          finish_run();
-          forever @(posedge clk);
+
+          // a second run follows in the same simulation, from its own chip reset
+          if (next_name != "") begin
+            end_case();
+            start_case(next_name);
+            next_name = "";
+            case_number++;
+            index = 0;
+          end else begin
+            finish_run();
+            forever @(posedge clk);
+          end
         end
         C_WAIT_CYCLES: wait_cycles(longint'(record[31:0]));
         C_RESET: begin
@@ -917,6 +1633,34 @@
           else ftx_ready = record[0];
         end
         C_WAIT_FLAG: while (!flags[record[11:0]]) @(posedge clk);
+
+        C_EDGE_SWEEP: edge_keys.push_back(record[23:0]);
+        C_PUSH_SWEEP: begin
+          push_keys.push_back(record[23:0]);
+          push_tags.push_back(int'(record[31:24]));
+          push_steps.push_back(int'(record[39:32]));
+        end
+        C_BOTH_DIRECTIONS: both_least = int'(record[15:0]);
+        C_WRAP_CHECK: wrap_least = int'(record[15:0]);
+
+        // a given number of cycles from the next tick start at least a margin ahead, from the start of the tick
+        // in progress or from the start of a given tick after the last reset, 0.3 of a cycle after its edge; a
+        // swept wait lies the sweep's lead further ahead of the next tick start
+        C_TICK_WAIT: begin
+          longint boundary;
+          logic known;
+          real target;
+          case (record[55:54])
+            2'd1: boundary = tick_start(longint'(record[53:32]), known);
+            2'd2: boundary = tick_start(current_tick(cycle), known);
+            default: boundary = next_boundary(cycle + longint'(record[53:32]), known);
+          endcase
+          if (record[55:54] == 2'd3) boundary = boundary - sweep_lead;
+          target = edge_time(boundary + longint'($signed(record[31:0]))) + 0.3 * period_ns;
+          if (!known || target < $realtime) fail($sformatf("tick start not known exactly, or passed (control record %0d)",
+                                                           index - 1));
+          else #(target - $realtime);
+        end
         C_SET_FLAG: flags[record[11:0]] = 1'b1;
         C_SLOT_WINDOW: begin
           if (record[0]) begin
@@ -1001,36 +1745,11 @@
     end
   end
 
-  initial begin
+  // state and files of one run
+  task automatic start_case(input string name);
     string folder;
-    // From a random start state the design's assertions are off until rst_n
-    // has been low for a few cycles, and rst_n gets a falling edge, so that
-    // every asynchronous reset acts.
-    $assertoff;
-    capture_on = 1'b0;
-    rst_n = 1'b1;
-    clk = 1'b0;
-    frx_clk = 1'b0;
-    atx_clk = 1'b0;
-    #0.001;
-    rst_n = 1'b0;
-    frx_data = 8'h00;
-    frx_soc = 1'b0;
-    frx_valid = 1'b0;
-    atx_data = 8'h00;
-    atx_soc = 1'b0;
-    atx_valid = 1'b0;
-    ftx_ready = 1'b1;
-    arx_ready = 1'b1;
-    test_mode = 1'b0;
-    scan_en = 1'b0;
-    scan_in = 4'h0;
-    mbist_start = 1'b0;
-    cycle = 0;
-    errors = 0;
     flags = '0;
     window_check = 1'b1;
-    finished = 1'b0;
     runts = '{0, 0};
     runt_limit = '{0, 0};
     cells_seen = '{0, 0};
@@ -1051,7 +1770,6 @@
     restart_limit = '{0.0, 0.0};
     restart_max = '{0.0, 0.0};
     restart_count = '{0, 0};
-    byte_time = '{0.0, 0.0};
     response_max = 0.0;
     response_count = 0;
     responses_started = 0;
@@ -1063,16 +1781,6 @@
     figures_on = 1'b0;
     marks = '{0.0, 0.0, 0.0, 0.0};
     marked = 4'h0;
-    last_change = '{0.0, 0.0};
-    last_edge = '{0.0, 0.0};
-    ready_fell = '{0.0, 0.0};
-    assembled = '{0, 0};
-    soc_time = '{0.0, 0.0};
-    stray_ok = '{1'b1, 1'b1};
-    reset_cycles = 0;
-    atx_low_cycles = 0;
-    mbist_running = 1'b0;
-    mbist_cycles = 0;
     gaps_on = '{1'b0, 1'b0};
     gap_state = '{32'h0, 32'h0};
     gap_least = '{0, 0};
@@ -1080,21 +1788,41 @@
     gap_longest = '{0, 0};
     gap_total = '{0, 0};
     port_ppb = '{0, 0};
-    watchdog_limit = 3000000;
+    both_least = 0;
+    wrap_least = 0;
+    sweep_lead = 0;
+    sweep_step = 2;
+    sweep_last = 0;
     foreach (captured[k]) captured[k] = '0;
-
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.573;
-    if (period_ns < 1.0) begin
-      $display("BENCH FAIL: period_ns %0f", period_ns);
-      $finish;
-    end
-    if (!$value$plusargs("test=%s", test_name)) begin
-      $display("BENCH FAIL: no +test given");
-      $finish;
-    end
-    port_half_ns = '{1.5 * period_ns, 1.5 * period_ns};
-    latency_limit = 24.5 + 1.5 * real'(oam_pkg::STAGE_BYTES);
-    port_phase_ns = '{3.1, 7.7};
+    watchdog_limit = cycle + 3000000;
+    skip_checks = {};
+    same_checks = {};
+    command_end = {};
+    probe_in[FRX] = {};
+    probe_in[ATX] = {};
+    probe_slots[FRX] = {};
+    probe_slots[ATX] = {};
+    cell_last[FRX] = {};
+    cell_last[ATX] = {};
+    cell_epoch[FRX] = {};
+    cell_epoch[ATX] = {};
+    command_opcode = {};
+    command_tag = {};
+    command_register = {};
+    command_value = {};
+    command_last = {};
+    event_key = {};
+    event_stamp = {};
+    event_rest = {};
+    event_launch = {};
+    event_epoch = {};
+    response_tag = {};
+    response_launch = {};
+    edge_keys = {};
+    push_keys = {};
+    push_tags = {};
+    push_steps = {};
+    test_name = name;
     if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
     folder = {folder, "/", test_name, "/"};
     // a missing or empty file leaves the all-ones fill, which fails the run below
@@ -1102,6 +1830,7 @@
     foreach (expected_load[i]) expected_load[i] = '1;
     foreach (keys_load[i]) keys_load[i] = '1;
     foreach (ctl[i]) ctl[i] = '1;
+    foreach (windows[i]) windows[i] = '1;
     $readmemh({folder, "frx.hex"}, stim_load);
     foreach (stim_load[i]) stim[FRX][i] = stim_load[i];
     if (stim_load[0] === '1) fail("frx.hex missing or empty");
@@ -1121,7 +1850,9 @@
     $readmemh({folder, "arx_expected.hex"}, expected_load);
     foreach (expected_load[i]) expected[ARX][i] = expected_load[i];
     if (expected_load[0] === '1) fail("arx_expected.hex missing or empty");
-    if (ctl[0][63:56] == C_WATCHDOG) watchdog_limit = longint'(ctl[0][31:0]);
+    $readmemh({folder, "events.hex"}, windows);
+    if (windows[0][95:88] != 8'h01 && windows[0][95:88] != KIND_END) fail("events.hex missing or empty");
+    if (ctl[0][63:56] == C_WATCHDOG) watchdog_limit = cycle + longint'(ctl[0][31:0]);
     else fail("control.hex missing or without a watchdog");
     if (errors != 0) begin
       $display("BENCH FAIL: run files of %s", test_name);
@@ -1130,6 +1861,64 @@
     load_expected(FTX);
     load_expected(ARX);
     $display("run %s, clk period %0.3f ns", test_name, period_ns);
+  endtask
+
+  initial begin
+    // From a random start state the design's assertions are off until rst_n
+    // has been low for a few cycles, and rst_n gets a falling edge, so that
+    // every asynchronous reset acts.
+    $assertoff;
+    capture_on = 1'b0;
+    rst_n = 1'b1;
+    clk = 1'b0;
+    frx_clk = 1'b0;
+    atx_clk = 1'b0;
+    #0.001;
+    rst_n = 1'b0;
+    frx_data = 8'h00;
+    frx_soc = 1'b0;
+    frx_valid = 1'b0;
+    atx_data = 8'h00;
+    atx_soc = 1'b0;
+    atx_valid = 1'b0;
+    ftx_ready = 1'b1;
+    arx_ready = 1'b1;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = 4'h0;
+    mbist_start = 1'b0;
+    cycle = 0;
+    errors = 0;
+    finished = 1'b0;
+    epoch = -1;
+    epochs = 0;
+    case_number = 0;
+    byte_time = '{0.0, 0.0};
+    last_change = '{0.0, 0.0};
+    last_edge = '{0.0, 0.0};
+    ready_fell = '{0.0, 0.0};
+    assembled = '{0, 0};
+    soc_time = '{0.0, 0.0};
+    stray_ok = '{1'b1, 1'b1};
+    reset_cycles = 0;
+    atx_low_cycles = 0;
+    mbist_running = 1'b0;
+    mbist_cycles = 0;
+
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.573;
+    if (period_ns < 1.0) begin
+      $display("BENCH FAIL: period_ns %0f", period_ns);
+      $finish;
+    end
+    if (!$value$plusargs("test=%s", test_name)) begin
+      $display("BENCH FAIL: no +test given");
+      $finish;
+    end
+    port_half_ns = '{1.5 * period_ns, 1.5 * period_ns};
+    latency_limit = 24.5 + 1.5 * real'(oam_pkg::STAGE_BYTES);
+    port_phase_ns = '{3.1, 7.7};
+    if (!$value$plusargs("then=%s", next_name)) next_name = "";
+    start_case(test_name);
 
     fork
       begin
