`timescale 1ns / 1ps

module varberga_oam_tb;

  import oam_tb_cells::*;

  localparam int STIM_DEPTH = 16384;
  localparam int CTL_DEPTH = 4096;
  localparam int EXP_DEPTH = 16384;
  localparam int KEY_DEPTH = 4096;
  localparam int GROUPS = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int MONITORS = 4;

  // stimulus ops
  localparam logic [7:0] S_END = 8'h00;
  localparam logic [7:0] S_CELL = 8'h01;
  localparam logic [7:0] S_BURST = 8'h02;
  localparam logic [7:0] S_IDLE_BYTES = 8'h03;
  localparam logic [7:0] S_WAIT_RSP = 8'h04;
  localparam logic [7:0] S_WAIT_FLAG = 8'h05;
  localparam logic [7:0] S_SET_FLAG = 8'h06;
  localparam logic [7:0] S_TRUNC = 8'h07;
  localparam logic [7:0] S_WAIT_CYCLES = 8'h08;
  localparam logic [7:0] S_SET_PPM = 8'h09;
  localparam logic [7:0] S_PHASE = 8'h0a;
  localparam logic [7:0] S_STRAY = 8'h0b;
  localparam logic [7:0] S_ALIGN = 8'h0c;
  localparam logic [7:0] S_WAIT_READY = 8'h0d;
  localparam logic [7:0] S_WAIT_RSP_START = 8'h0e;
  localparam logic [7:0] S_GAPS_ON = 8'h0f;
  localparam logic [7:0] S_GAPS_OFF = 8'h10;
  localparam logic [7:0] S_TICK_ALIGN = 8'h11;
  localparam logic [7:0] S_REST = 8'h12;

  // control ops
  localparam logic [7:0] C_END = 8'h00;
  localparam logic [7:0] C_WAIT_CYCLES = 8'h01;
  localparam logic [7:0] C_RESET = 8'h02;
  localparam logic [7:0] C_MBIST = 8'h03;
  localparam logic [7:0] C_WAIT_MBIST = 8'h04;
  localparam logic [7:0] C_SET_READY = 8'h05;
  localparam logic [7:0] C_WAIT_FLAG = 8'h06;
  localparam logic [7:0] C_SET_FLAG = 8'h07;
  localparam logic [7:0] C_SLOT_WINDOW = 8'h08;
  localparam logic [7:0] C_RUNT_LIMIT = 8'h09;
  localparam logic [7:0] C_WATCHDOG = 8'h0b;
  localparam logic [7:0] C_WINDOW_CHECK = 8'h0c;
  localparam logic [7:0] C_CHECK_SKIPS = 8'h0d;
  localparam logic [7:0] C_FIGURES = 8'h0e;
  localparam logic [7:0] C_CHECK_MBIST = 8'h11;
  localparam logic [7:0] C_MARK = 8'h12;
  localparam logic [7:0] C_LATENCY_CHECK = 8'h13;
  localparam logic [7:0] C_RESPONSE_LIMIT = 8'h14;
  localparam logic [7:0] C_TEST_MODE = 8'h15;
  localparam logic [7:0] C_RESTART_LIMIT = 8'h16;
  localparam logic [7:0] C_SAME_CAPTURE = 8'h1c;
  localparam logic [7:0] C_BACKLOG_LIMIT = 8'h17;
  localparam logic [7:0] C_READY_SPAN = 8'h18;
  localparam logic [7:0] C_FPM_MONITOR = 8'h19;
  localparam logic [7:0] C_TICK_WAIT = 8'h1a;
  localparam logic [7:0] C_EDGE_SWEEP = 8'h1b;
  localparam logic [7:0] C_PUSH_SWEEP = 8'h1d;
  localparam logic [7:0] C_BOTH_DIRECTIONS = 8'h1e;
  localparam logic [7:0] C_WRAP_CHECK = 8'h1f;

  localparam int FRX = 0;
  localparam int ATX = 1;
  localparam int FTX = 0;
  localparam int ARX = 1;

  // pins
  logic clk;
  logic rst_n;
  logic frx_clk;
  logic [7:0] frx_data;
  logic frx_soc;
  logic frx_valid;
  logic ftx_clk;
  logic [7:0] ftx_data;
  logic ftx_soc;
  logic ftx_valid;
  logic ftx_ready;
  logic atx_clk;
  logic [7:0] atx_data;
  logic atx_soc;
  logic atx_valid;
  logic atx_ready;
  logic arx_clk;
  logic [7:0] arx_data;
  logic arx_soc;
  logic arx_valid;
  logic arx_ready;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;

  varberga_oam dut (
    .clk(clk),
    .rst_n(rst_n),
    .frx_clk(frx_clk),
    .frx_data(frx_data),
    .frx_soc(frx_soc),
    .frx_valid(frx_valid),
    .ftx_clk(ftx_clk),
    .ftx_data(ftx_data),
    .ftx_soc(ftx_soc),
    .ftx_valid(ftx_valid),
    .ftx_ready(ftx_ready),
    .atx_clk(atx_clk),
    .atx_data(atx_data),
    .atx_soc(atx_soc),
    .atx_valid(atx_valid),
    .atx_ready(atx_ready),
    .arx_clk(arx_clk),
    .arx_data(arx_data),
    .arx_soc(arx_soc),
    .arx_valid(arx_valid),
    .arx_ready(arx_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run files
  logic [159:0] stim [2][STIM_DEPTH];
  logic [63:0] ctl [CTL_DEPTH];
  logic [287:0] expected [2][EXP_DEPTH];
  logic [31:0] keys [2][KEY_DEPTH];
  logic [159:0] stim_load [STIM_DEPTH];
  logic [287:0] expected_load [EXP_DEPTH];
  logic [31:0] keys_load [KEY_DEPTH];

  string test_name;
  string next_name;
  int case_number;
  real period_ns;
  real port_half_ns [2];
  real port_phase_ns [2];
  longint port_ppb [2];
  real port_next_edge [2];
  longint cycle;
  int errors;
  logic [4095:0] flags;
  logic capture_on;
  logic window_check;
  logic finished;

  // expectation state, by egress port
  int group_list [2][GROUPS][$];
  int group_head [2][GROUPS];
  int group_offset [2][GROUPS];
  int group_skipped [2][GROUPS];
  int unordered_list [2][$];
  int match_count [2][EXP_DEPTH];
  logic [31:0] captured [256];
  int runts [2];
  int runt_limit [2];
  int cells_seen [2];
  int responses_seen;
  int events_seen;
  real probe_in [2][$];
  int probe_slots [2][$];
  int backlog_slots;
  logic backlog_armed;
  real backlog_max;
  int backlog_count;
  string backlog_list;
  real latency_max;
  int latency_count;
  logic latency_check;
  real latency_limit;
  real command_end [$];
  real response_limit;
  real restart_limit [2];
  real restart_max [2];
  int restart_count [2];
  real response_max;
  int response_count;
  int responses_started;
  logic slot_window;
  real slot_first [2];
  real slot_last [2];
  int slot_cells [2];
  real slot_result;
  logic figures_on;
  int skip_checks [$];
  int same_checks [$];
  real marks [4];
  logic [3:0] marked;
  logic mbist_running;
  logic gaps_on [2];
  logic [31:0] gap_state [2];
  int gap_least [2];
  int gap_most [2];
  int gap_longest [2];
  longint gap_total [2];
  int gap_at [2][53];

  // tick count at the pins
  localparam int WINDOW_DEPTH = 4096;
  localparam int SCHEDULE_LIMIT = 64;
  localparam int TICK_RESET_SLOTS = 1458;
  localparam int TICK_MIN_SLOTS = 24;
  localparam int MBIST_TICK_CYCLES = 522;
  localparam real RECOVERY_NS = 1.0;

  // One reading of the tick count within an epoch, which begins with a
  // functional reset or an MBIST run. Each TICK_SLOTS write is kept at the
  // first slot's second-last cycle from which it can hold, because only
  // those cycles decide where a tick ends.
  class TickSchedule;
    int epoch;
    longint origin;
    longint lost_from;
    longint write_at [$];
    int write_slots [$];

    function new(input int epoch_number, input longint first_cycle);
      epoch = epoch_number;
      origin = first_cycle;
      lost_from = 64'h7fff_ffff_ffff_ffff;
    endfunction

    function TickSchedule copy();
      TickSchedule other;
      other = new(epoch, origin);
      other.lost_from = lost_from;
      other.write_at = write_at;
      other.write_slots = write_slots;
      return other;
    endfunction

    function int slots_at(input longint at);
      int value;
      value = TICK_RESET_SLOTS;
      foreach (write_at[i]) if (write_at[i] <= at) value = write_slots[i];
      return value;
    endfunction

    function logic writes_after(input longint at);
      foreach (write_at[i]) if (write_at[i] > at) return 1'b1;
      return 1'b0;
    endfunction

    // tick of the cycle at, the cycle in which that tick starts and the one in which the next starts
    function void locate(input longint at, output longint tick, output longint start, output longint next);
      longint first;
      longint count;
      first = origin;
      count = 0;
      tick = -1;
      start = -1;
      next = origin;
      if (at < origin) return;
      forever begin
        longint length;
        if (!writes_after(first)) begin
          length = 80 * longint'(slots_at(first));
          count += (at - first) / length;
          first += ((at - first) / length) * length;
        end else begin
          int slot;
          slot = 1;
          while (slot < slots_at(first + 80 * longint'(slot) - 2)) slot++;
          length = 80 * longint'(slot);
        end
        if (at < first + length) begin
          tick = count;
          start = first;
          next = first + length;
          return;
        end
        first += length;
        count++;
      end
    endfunction

    // tick starts from the tick that holds cycle from up to the first start at or after cycle to
    function void starts(input longint from, input longint to, ref longint found [$]);
      longint at;
      found = {};
      at = from;
      forever begin
        longint tick;
        longint start;
        longint next;
        locate(at, tick, start, next);
        found.push_back(start);
        if (start >= to) return;
        at = next;
      end
    endfunction

    function longint tick_at(input longint at);
      longint tick;
      longint start;
      longint next;
      locate(at, tick, start, next);
      return tick;
    endfunction
  endclass

  TickSchedule schedules [$];
  int epoch;
  int epochs;
  int epoch_overflow [$];

  // commands seen on atx, waiting for their responses on arx
  logic [7:0] command_opcode [$];
  logic [7:0] command_tag [$];
  logic [7:0] command_register [$];
  logic [31:0] command_value [$];
  longint command_last [$];

  // whole cells sent on each port, by number, and the cycle and epoch of each last byte
  longint cell_last [2][$];
  int cell_epoch [2][$];
  longint cell_launch [2];
  int cell_launch_epoch [2];

  // alarm event cells seen on arx
  logic [23:0] event_key [$];
  logic [7:0] event_stamp [$];
  logic [39:0] event_rest [$];
  longint event_launch [$];
  int event_epoch [$];
  logic [95:0] windows [WINDOW_DEPTH];

  // The cycle that holds a time, where cycle n starts with the nth rising
  // edge. Edges are placed to the picosecond, so a thousandth of a cycle is
  // allowed either way.
  function automatic longint cycle_at(input real when);
    return longint'($floor(when / period_ns + 0.5 + 1.0e-3));
  endfunction

  function automatic real edge_time(input longint edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  function automatic void start_epoch(input longint origin, input logic either_edge);
    TickSchedule schedule;
    epochs++;
    epoch = epochs;
    schedule = new(epoch, origin);
    schedules.push_back(schedule);
    if (either_edge) begin
      schedule = new(epoch, origin + 1);
      schedules.push_back(schedule);
    end
  endfunction

  // Tick 0 starts with edge 3, where edge 1 sees rst_n high. A rise within
  // the recovery time before an edge may be seen at that edge or the next.
  always @(posedge rst_n) begin
    longint first;
    first = longint'($ceil($realtime / period_ns + 0.5 - 1.0e-3));
    if (test_mode !== 1'b0 || period_ns < 1.0) epoch = -1;
    else start_epoch(first + 2, edge_time(first) - $realtime <= RECOVERY_NS);
  end

  always @(negedge rst_n) epoch = -1;
  always @(posedge mbist_start) epoch = -1;
  always @(posedge mbist_done) if (rst_n === 1'b1) start_epoch(cycle_at($realtime) - MBIST_TICK_CYCLES, 1'b0);

  // A TICK_SLOTS write is held from some cycle between the command's last
  // byte and the response's first byte. Each reading of the epoch splits
  // into one for each slot whose second-last cycle can be the first to hold it.
  function automatic void tick_write(input logic [31:0] value, input longint first, input longint last);
    int slots;
    int count;
    TickSchedule kept [$];
    slots = int'(value[15:0]) < TICK_MIN_SLOTS ? TICK_MIN_SLOTS : int'(value[15:0]);
    count = 0;
    foreach (schedules[i]) begin
      TickSchedule schedule;
      longint held;
      schedule = schedules[i];
      if (schedule.epoch != epoch) begin
        kept.push_back(schedule);
        continue;
      end
      held = schedule.origin + 78 + 80 * ((first - schedule.origin - 78 + 79) / 80);
      if (first < schedule.origin) held = schedule.origin + 78;
      // branches that end the tick in progress at the same cycle are one reading
      begin
        TickSchedule branches [$];
        longint earliest;
        earliest = held;
        forever begin
          TickSchedule branch;
          logic same;
          branch = schedule.copy();
          branch.write_at.push_back(held);
          branch.write_slots.push_back(slots);
          same = 1'b0;
          foreach (branches[b]) begin
            longint mine [$];
            longint theirs [$];
            branch.starts(earliest, held, mine);
            branches[b].starts(earliest, held, theirs);
            if (mine == theirs) same = 1'b1;
          end
          if (!same) branches.push_back(branch);
          if (held >= last) break;
          held += 80;
        end
        foreach (branches[b]) kept.push_back(branches[b]);
        count += branches.size();
      end
    end
    if (count > SCHEDULE_LIMIT) begin
      epoch_overflow.push_back(epoch);
      kept = {};
      foreach (schedules[i]) if (schedules[i].epoch != epoch) kept.push_back(schedules[i]);
    end
    schedules = kept;
  endfunction

  function automatic void tick_lost(input longint from);
    foreach (schedules[i]) if (schedules[i].epoch == epoch && schedules[i].lost_from > from) schedules[i].lost_from = from;
  endfunction

  // a configuration cell sent whole on atx
  function automatic void command_sent(input logic [127:0] desc, input real last_byte);
    if (desc[119:108] != 12'd0 || desc[107:92] != 16'd31) return;
    command_opcode.push_back(desc[87:80]);
    command_tag.push_back(desc[79:72]);
    command_register.push_back(desc[71:64]);
    command_value.push_back(desc[63:32]);
    command_last.push_back(cycle_at(last_byte));
  endfunction

  // A response answers the oldest command of its opcode and tag; commands
  // before it were dropped. A TICK_SLOTS write without a response leaves the
  // tick count unknown from its last byte on.
  function automatic void response_seen(input logic [127:0] seen, input longint launch);
    while (command_opcode.size() != 0) begin
      logic [7:0] opcode;
      logic [7:0] tag;
      logic [7:0] register;
      logic [31:0] value;
      longint last;
      opcode = command_opcode.pop_front();
      tag = command_tag.pop_front();
      register = command_register.pop_front();
      value = command_value.pop_front();
      last = command_last.pop_front();
      if ({1'b1, opcode[6:0]} == seen[87:80] && tag == seen[79:72]) begin
        if (opcode == 8'h01 && register == 8'h02 && seen[71:64] == 8'h00) tick_write(value, last, launch);
        return;
      end
      if (opcode == 8'h01 && register == 8'h02) tick_lost(last);
    end
  endfunction

  function automatic longint current_tick(input longint at);
    foreach (schedules[i]) if (schedules[i].epoch == epoch && epoch >= 0) return schedules[i].tick_at(at);
    return -1;
  endfunction

  // The drain behind a held queue has no latency that the pins fix, so a
  // sweep follows its own events. Each event taken in the tick of its first
  // byte moves the next release earlier, each taken in the tick before moves
  // it later, by two cycles until the first turn and by one after it.
  longint sweep_lead;
  int sweep_step;
  int sweep_last;

  function automatic void sweep_follow(input logic [7:0] stamp, input longint launch);
    longint tick;
    int way;
    tick = current_tick(launch);
    if (tick < 0) return;
    if (stamp == 8'(tick)) way = 1;
    else if (stamp == 8'(tick - 1)) way = -1;
    else return;
    if (sweep_last != 0 && way != sweep_last) sweep_step = 1;
    sweep_last = way;
    sweep_lead += way * sweep_step;
  endfunction

  // the start of a tick, where every reading of the epoch agrees on it
  function automatic longint tick_start(input longint tick, output logic known);
    longint boundary;
    known = 1'b0;
    boundary = -1;
    if (tick < 0) return -1;
    foreach (schedules[i]) begin
      longint at;
      longint found;
      longint start;
      longint next;
      if (schedules[i].epoch != epoch || epoch < 0) continue;
      at = schedules[i].origin;
      found = 0;
      while (found < tick) begin
        schedules[i].locate(at, found, start, next);
        at = next;
        found++;
      end
      if (at >= schedules[i].lost_from) return -1;
      if (boundary < 0) begin
        boundary = at;
        known = 1'b1;
      end else if (boundary != at) begin
        known = 1'b0;
      end
    end
    return boundary;
  endfunction

  // the start of the first tick at or after a cycle, where every reading of the epoch agrees on it
  function automatic longint next_boundary(input longint from, output logic known);
    longint boundary;
    known = 1'b0;
    boundary = -1;
    foreach (schedules[i]) begin
      longint tick;
      longint start;
      longint next;
      if (schedules[i].epoch != epoch || epoch < 0) continue;
      schedules[i].locate(from, tick, start, next);
      if (start == from) next = from;
      if (from >= schedules[i].lost_from) return -1;
      if (boundary < 0) begin
        boundary = next;
        known = 1'b1;
      end else if (boundary != next) begin
        known = 1'b0;
      end
    end
    return boundary;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // core clock
  task automatic core_clock();
    real next_edge;
    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period_ns / 2.0;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // receive port clocks; edges are placed on an absolute grid so the ppm offset survives rounding
  task automatic port_clock(input int port);
    port_next_edge[port] = port_phase_ns[port];
    forever begin
      #(port_next_edge[port] - $realtime);
      if (port == FRX) frx_clk = ~frx_clk;
      else atx_clk = ~atx_clk;
      port_half_ns[port] = 1.5 * period_ns * (1.0 + real'(port_ppb[port]) * 1.0e-9);
      port_next_edge[port] = port_next_edge[port] + port_half_ns[port];
    end
  endtask

  // drive one byte half way between two edges of the port clock
  task automatic put_byte(input int port, input logic valid, input logic soc, input logic [7:0] data);
    if (port == FRX) @(frx_clk);
    else @(atx_clk);
    #(port_half_ns[port] / 2.0);
    if (port == FRX) begin
      frx_valid = valid;
      frx_soc = soc;
      frx_data = valid ? data : 8'h00;
    end else begin
      atx_valid = valid;
      atx_soc = soc;
      atx_data = valid ? data : 8'h00;
    end
  endtask

  function automatic logic [127:0] burst_cell(input int direction, input logic [127:0] burst, input int index);
    logic [127:0] desc;
    int key_base;
    int key_len;
    int element;
    element = int'(burst[99:80]) + index;
    key_base = int'(burst[79:68]);
    key_len = int'(burst[67:56]);
    desc = '0;
    desc[127:120] = KIND_USER;
    desc[119:88] = keys[direction][key_base + (element % key_len)];
    desc[87:56] = burst[55:24] + 32'(element);
    return desc;
  endfunction

  // drawn gaps, the same generator as the case writer's
  function automatic logic [31:0] gap_draw(input int port);
    logic [31:0] state;
    state = gap_state[port];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    gap_state[port] = state;
    return state;
  endfunction

  function automatic void draw_gaps(input int port);
    int count;
    foreach (gap_at[port][n]) gap_at[port][n] = 0;
    if (!gaps_on[port]) return;
    count = gap_least[port] + int'(gap_draw(port) % 32'(gap_most[port] - gap_least[port] + 1));
    for (int k = 0; k < count; k++) begin
      logic [31:0] draw;
      int length;
      draw = gap_draw(port);
      length = 1 + int'((draw >> 8) % 32'(gap_longest[port]));
      gap_at[port][int'(draw % 32'd53)] += length;
      gap_total[port] += longint'(length);
    end
  endfunction

  // S_REST sends a cell from byte first on, after S_TRUNC has sent the bytes before it
  task automatic send_cell(input int port, input logic [159:0] record, input logic [127:0] desc, input int length,
                           input int first = 0);
    cell_t octets;
    int pre_gap;
    int mid_pos;
    int mid_len;
    real first_byte;
    real inner_gaps;
    octets = build(desc);
    pre_gap = int'(record[151:144]);
    mid_pos = int'(record[143:138]);
    mid_len = int'(record[137:132]);
    if (length == 53 && first == 0) draw_gaps(port);
    else foreach (gap_at[port][n]) gap_at[port][n] = 0;
    repeat (pre_gap + gap_at[port][0]) put_byte(port, 1'b0, 1'b0, 8'h00);
    if (port == ATX && first == 0) begin
      while (atx_ready !== 1'b1) put_byte(port, 1'b0, 1'b0, 8'h00);
    end
    first_byte = 0.0;
    inner_gaps = 0.0;
    for (int n = first; n < length; n++) begin
      if (n != first) begin
        real gap_from;
        gap_from = $realtime;
        if (n == mid_pos && length == 53) repeat (mid_len) put_byte(port, 1'b0, 1'b0, 8'h00);
        repeat (gap_at[port][n]) put_byte(port, 1'b0, 1'b0, 8'h00);
        inner_gaps += $realtime - gap_from;
      end
      put_byte(port, 1'b1, n == 0, octets[n]);
      if (n == first) first_byte = $realtime + port_half_ns[port] / 2.0;
    end

    // a probe is timed from its first byte, less the time that valid was low inside it
    if (record[128]) begin
      probe_in[port].push_back(first_byte + inner_gaps);
      probe_slots[port].push_back(backlog_slots);
    end
    if (record[129]) command_end.push_back($realtime + port_half_ns[port] / 2.0);
    if (length == 53) begin
      cell_last[port].push_back(cycle_at($realtime + port_half_ns[port] / 2.0));
      cell_epoch[port].push_back(epoch);
      if (port == ATX) command_sent(desc, $realtime + port_half_ns[port] / 2.0);
    end
  endtask

  task automatic drive_port(input int port);
    int index;
    logic [159:0] record;
    index = 0;
    forever begin
      record = stim[port][index];
      index++;
      case (record[159:152])
        S_END: begin
          int ended;
          flags[4094 + port] = 1'b1;
          ended = case_number;
          while (case_number == ended) put_byte(port, 1'b0, 1'b0, 8'h00);
          index = 0;
        end
        S_CELL: send_cell(port, record, record[127:0], 53);
        S_TRUNC: send_cell(port, record, record[127:0], int'(record[143:138]));
        S_REST: send_cell(port, record, record[127:0], 53, int'(record[143:138]));
        S_BURST: begin
          for (int i = 0; i < int'(record[119:100]); i++) send_cell(port, record, burst_cell(port, record[127:0], i), 53);
        end
        S_IDLE_BYTES: repeat (int'(record[31:0])) put_byte(port, 1'b0, 1'b0, 8'h00);
        S_WAIT_RSP: while (responses_seen < int'(record[31:0])) put_byte(port, 1'b0, 1'b0, 8'h00);
        S_WAIT_FLAG: while (!flags[record[11:0]]) put_byte(port, 1'b0, 1'b0, 8'h00);
        S_SET_FLAG: flags[record[11:0]] = 1'b1;
        S_WAIT_CYCLES: begin
          longint stop_at;
          stop_at = cycle + longint'(record[31:0]);
          while (cycle < stop_at) put_byte(port, 1'b0, 1'b0, 8'h00);
        end
        S_SET_PPM: port_ppb[port] = longint'($signed(record[31:0]));
        S_PHASE: port_next_edge[port] = port_next_edge[port] + real'($signed(record[31:0])) / 1000.0;
        S_STRAY: for (int n = 0; n < int'(record[31:0]); n++) put_byte(port, 1'b1, 1'b0, 8'h5a ^ 8'(n));

        // next byte captured on a rising (0) or falling (1) edge
        S_ALIGN: begin
          logic level;
          level = port == FRX ? frx_clk : atx_clk;
          if (level == record[0]) put_byte(port, 1'b0, 1'b0, 8'h00);
        end
        S_WAIT_READY: while (atx_ready !== 1'b1) put_byte(port, 1'b0, 1'b0, 8'h00);

        // The next cell's first byte is captured a given time after the core
        // edge that lies a given number of cycles from the next tick start.
        // The port clock is moved to put an edge there.
        S_TICK_ALIGN: begin
          longint boundary;
          logic known;
          real target;
          real shift;
          boundary = next_boundary(cycle_at($realtime) + longint'(record[55:32]), known);
          target = edge_time(boundary + longint'($signed(record[31:0]))) + real'(record[71:56]) / 1000.0;
          if (!known || target < $realtime + 6.0 * port_half_ns[port]) begin
            fail($sformatf("%s: tick start not known exactly, or too near, for an aligned cell (stimulus record %0d)",
                           port == FRX ? "frx" : "atx", index - 1));
          end else begin
            shift = target - port_next_edge[port];
            shift = shift - port_half_ns[port] * $floor(shift / port_half_ns[port] + 0.5);
            port_next_edge[port] = port_next_edge[port] + shift;
            put_byte(port, 1'b0, 1'b0, 8'h00);
            while (port_next_edge[port] + port_half_ns[port] < target - 0.001) put_byte(port, 1'b0, 1'b0, 8'h00);
          end
        end
        S_WAIT_RSP_START: while (responses_started < int'(record[31:0])) put_byte(port, 1'b0, 1'b0, 8'h00);
        S_GAPS_ON: begin
          gaps_on[port] = 1'b1;
          gap_state[port] = record[31:0];
          gap_least[port] = int'(record[39:32]);
          gap_most[port] = int'(record[47:40]);
          gap_longest[port] = int'(record[55:48]);
          gap_total[port] = 0;
          if (record[31:0] == '0 || gap_least[port] > gap_most[port] || gap_longest[port] == 0) begin
            fail($sformatf("bad gap settings in stimulus record %0d on port %0d", index - 1, port));
            gaps_on[port] = 1'b0;
          end
        end

        // the case writer's gap total and last draw, which the bench's gaps must equal
        S_GAPS_OFF: begin
          if (!gaps_on[port] || gap_total[port] != longint'(record[31:0]) || gap_state[port] != record[63:32])
            fail($sformatf("%s gaps differ from the case writer's: %0d gap bytes, last draw %08x, expected %0d, %08x",
                           port == FRX ? "frx" : "atx", gap_total[port], gap_state[port], record[31:0], record[63:32]));
          gaps_on[port] = 1'b0;
        end
        default: begin
          fail($sformatf("bad stimulus record %0d on port %0d", index - 1, port));
          forever put_byte(port, 1'b0, 1'b0, 8'h00);
        end
      endcase
    end
  endtask

  // expectations
  task automatic load_expected(input int port);
    for (int g = 0; g < GROUPS; g++) begin
      group_list[port][g] = {};
      group_head[port][g] = 0;
      group_offset[port][g] = 0;
      group_skipped[port][g] = 0;
    end
    unordered_list[port] = {};
    for (int i = 0; i < EXP_DEPTH; i++) begin
      logic [287:0] entry;
      entry = expected[port][i];
      match_count[port][i] = 0;
      if (entry[255:248] == KIND_END) break;
      if (entry[259:256] == 4'd0) unordered_list[port].push_back(i);
      else group_list[port][int'(entry[258:256])].push_back(i);
    end
  endtask

  function automatic int entry_cells(input logic [287:0] entry);
    if (entry[255:248] == KIND_BURST) return int'(entry[247:228]);
    return 1;
  endfunction

  function automatic logic [127:0] entry_cell(input int port, input logic [287:0] entry, input int offset);
    if (entry[255:248] == KIND_BURST) return burst_cell(port == FTX ? ATX : FRX, entry[255:128], offset);
    return entry[255:128];
  endfunction

  function automatic logic entry_matches(input logic [287:0] entry, input logic [127:0] want, input logic [127:0] seen);
    logic [127:0] care;
    care = ~entry[127:0];
    return ((want ^ seen) & care) == '0;
  endfunction

  function automatic void consumed(input int port, input logic [287:0] entry, input logic [127:0] seen, input real when);
    if (entry[261]) begin
      int direction;
      direction = port == FTX ? ATX : FRX;
      if (probe_in[direction].size() == 0) begin
        fail($sformatf("probe cell on port %0d with no probe sent", port));
      end else begin
        real latency;
        int slots;
        latency = (when - probe_in[direction].pop_front()) / period_ns;
        slots = probe_slots[direction].pop_front();
        if (slots > 0) begin
          real limit;
          limit = latency_limit + 79.5 * real'(slots);
          backlog_count++;
          if (latency > backlog_max) backlog_max = latency;
          backlog_list = $sformatf("%s %0.1f", backlog_list, latency);
          if (latency > limit)
            fail($sformatf("%s cell latency %0.2f cycles behind a backlog, limit %0.2f: %s",
                           port == FTX ? "ftx" : "arx", latency, limit, describe(seen)));
        end else begin
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency_check && latency > latency_limit)
            fail($sformatf("%s cell latency %0.2f cycles, limit %0.2f: %s", port == FTX ? "ftx" : "arx", latency,
                           latency_limit, describe(seen)));
        end
      end
    end
    if (entry[262]) begin
      if (command_end.size() == 0) begin
        fail("timed response with no timed command sent");
      end else begin
        real delay;
        delay = (when - command_end.pop_front()) / period_ns;
        response_count++;
        if (delay > response_max) response_max = delay;
        if (delay > response_limit)
          fail($sformatf("response %0.1f cycles after its command, limit %0.1f: %s", delay, response_limit,
                         describe(seen)));
      end
    end
    if (entry[263]) captured[entry[271:264]] = seen[63:32];
  endfunction

  function automatic void match_cell(input int port, input logic [127:0] seen, input real when);
    // head of an ordered group
    for (int g = 1; g < GROUPS; g++) begin
      if (group_head[port][g] < group_list[port][g].size()) begin
        logic [287:0] entry;
        entry = expected[port][group_list[port][g][group_head[port][g]]];
        if (entry_matches(entry, entry_cell(port, entry, group_offset[port][g]), seen)) begin
          consumed(port, entry, seen, when);
          group_offset[port][g]++;
          if (group_offset[port][g] >= entry_cells(entry)) begin
            group_offset[port][g] = 0;
            group_head[port][g]++;
          end
          return;
        end
      end
    end

    // past cells that may be lost
    for (int g = 1; g < GROUPS; g++) begin
      int head;
      int offset;
      int skipped;
      head = group_head[port][g];
      offset = group_offset[port][g];
      skipped = 0;
      while (head < group_list[port][g].size() && skipped < 400) begin
        logic [287:0] entry;
        entry = expected[port][group_list[port][g][head]];
        if (skipped > 0 && entry_matches(entry, entry_cell(port, entry, offset), seen)) begin
          consumed(port, entry, seen, when);
          group_skipped[port][g] += skipped;
          offset++;
          if (offset >= entry_cells(entry)) begin
            offset = 0;
            head++;
          end
          group_head[port][g] = head;
          group_offset[port][g] = offset;
          return;
        end
        if (!entry[260]) break;
        skipped++;
        offset++;
        if (offset >= entry_cells(entry)) begin
          offset = 0;
          head++;
        end
      end
    end

    // cells in any order, first those still below their minimum
    for (int pass = 0; pass < 2; pass++) begin
      foreach (unordered_list[port][k]) begin
        int i;
        logic [287:0] entry;
        i = unordered_list[port][k];
        entry = expected[port][i];
        if (pass == 0 ? match_count[port][i] < int'(entry[271:264]) : match_count[port][i] < int'(entry[287:272])) begin
          if (entry_matches(entry, entry[255:128], seen)) begin
            match_count[port][i]++;
            consumed(port, entry, seen, when);
            return;
          end
        end
      end
    end

    fail($sformatf("unexpected cell on %s: %s", port == FTX ? "ftx" : "arx", describe(seen)));
    for (int g = 1; g < GROUPS; g++) begin
      if (group_head[port][g] < group_list[port][g].size()) begin
        logic [287:0] entry;
        entry = expected[port][group_list[port][g][group_head[port][g]]];
        if (errors <= ERROR_LIMIT)
          $display("  group %0d expects %s", g, describe(entry_cell(port, entry, group_offset[port][g])));
      end
    end
  endfunction

  // The stamp must lie, modulo 256, between the tick of the first scan pass
  // that can see the change and the tick in which the event's first byte
  // leaves arx. The model gives, for each event, the cells from whose last
  // byte the first such pass can start, each with a number of ticks added,
  // and the window opens at the earliest. Every event of an epoch must fit
  // one reading of its tick count.
  function automatic logic window_fits(input TickSchedule schedule, input int index, input logic [95:0] record,
                                       output string reason, output longint taken);
    longint low;
    longint high;
    longint stamp;
    low = -1;
    high = schedule.tick_at(event_launch[index]);
    reason = "";
    taken = -1;
    if (event_launch[index] >= schedule.lost_from) begin
      reason = "the tick count is unknown after a TICK_SLOTS write without a response";
      return 1'b0;
    end
    for (int term = 0; term < 2; term++) begin
      logic [31:0] cause;
      int port;
      int number;
      longint opens;
      cause = record[63 - 32 * term -: 32];
      if (!cause[31]) continue;
      port = int'(cause[30]);
      number = int'(cause[27:0]);
      if (number >= cell_last[port].size()) begin
        reason = $sformatf("its cause, cell %0d on %s, was never sent whole", number, port == FRX ? "frx" : "atx");
        return 1'b0;
      end
      if (cell_epoch[port][number] != event_epoch[index]) begin
        reason = $sformatf("its cause, cell %0d on %s, lies before the last reset", number, port == FRX ? "frx" : "atx");
        return 1'b0;
      end
      opens = schedule.tick_at(cell_last[port][number]) + longint'(cause[29:28]);
      if (low < 0 || opens < low) low = opens;
    end
    if (low < 0) begin
      reason = "the model gives no cause";
      return 1'b0;
    end
    if (high < low) begin
      reason = $sformatf("its window would close at tick %0d before it opens at %0d", high, low);
      return 1'b0;
    end
    if (high - low > 255) begin
      reason = $sformatf("its window spans %0d ticks", high - low + 1);
      return 1'b0;
    end
    stamp = longint'(event_stamp[index]);
    taken = low + ((stamp - low) % 256 + 256) % 256;
    if (taken > high) begin
      reason = $sformatf("stamp %0d outside ticks %0d to %0d (%0d to %0d modulo 256)", stamp, low, high, low % 256,
                         high % 256);
      taken = -1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string event_name(input int index);
    string direction;
    if (event_key[index][20]) direction = "transmit";
    else direction = "receive";
    return $sformatf("%s event %0d of connection %0d, stamp %0d, first byte in cycle %0d", direction,
                     event_key[index][19:16], event_key[index][15:0], event_stamp[index], event_launch[index]);
  endfunction

  // per event, from the reading of its epoch that fits best: the tick of the
  // take, the tick of the first byte and the cycle in which that tick starts
  longint event_taken [$];
  longint event_high [$];
  longint event_high_start [$];
  logic [23:0] edge_keys [$];
  logic [23:0] push_keys [$];
  int push_tags [$];
  int push_steps [$];
  int both_least;
  int wrap_least;
  logic [7:0] response_tag [$];
  longint response_launch [$];

  function automatic void stamp_checks();
    int record_of [$];
    logic used [WINDOW_DEPTH];
    int checked;
    foreach (used[j]) used[j] = 1'b0;
    event_taken = {};
    event_high = {};
    event_high_start = {};

    // each event takes the model's next window record of its key
    foreach (event_key[i]) begin
      int found;
      found = -1;
      for (int j = 0; j < WINDOW_DEPTH && windows[j][95:88] == 8'h01; j++) begin
        if (!used[j] && windows[j][87:64] == event_key[i]) begin
          found = j;
          used[j] = 1'b1;
          break;
        end
      end
      record_of.push_back(found);
      event_taken.push_back(-1);
      event_high.push_back(-1);
      event_high_start.push_back(-1);
      if (found < 0) fail($sformatf("%s has no report window from the model", event_name(i)));
      if (event_rest[i] != 40'h0) fail($sformatf("%s: bytes 6 to 10 are %010x, not zero", event_name(i), event_rest[i]));
    end

    checked = 0;
    for (int which = 1; which <= epochs; which++) begin
      int members [$];
      int best_misses;
      int best;
      int readings;
      longint last_taken;
      foreach (event_key[i]) if (event_epoch[i] == which && record_of[i] >= 0) members.push_back(i);
      if (members.size() == 0) continue;
      readings = 0;
      best = -1;
      best_misses = members.size() + 1;
      foreach (schedules[s]) begin
        int misses;
        if (schedules[s].epoch != which) continue;
        readings++;
        misses = 0;
        foreach (members[k]) begin
          string reason;
          longint taken;
          if (!window_fits(schedules[s], members[k], windows[record_of[members[k]]], reason, taken)) misses++;
        end
        if (misses < best_misses) begin
          best_misses = misses;
          best = s;
        end
      end
      if (best < 0) begin
        fail($sformatf("%0d events after reset %0d, whose tick count is unknown%s", members.size(), which,
                       epoch_overflow.size() != 0 ? " (too many readings of its TICK_SLOTS writes)" : ""));
        continue;
      end
      $display("stamps after reset %0d: %0d events, %0d outside their windows in the best of %0d readings",
               which, members.size(), best_misses, readings);

      // the queue keeps the order of its takes, so stamps never go back along arx
      last_taken = -1;
      foreach (members[k]) begin
        string reason;
        longint taken;
        longint tick;
        longint start;
        longint next;
        int i;
        i = members[k];
        if (!window_fits(schedules[best], i, windows[record_of[i]], reason, taken)) begin
          fail($sformatf("%s: %s", event_name(i), reason));
          continue;
        end
        checked++;
        schedules[best].locate(event_launch[i], tick, start, next);
        event_taken[i] = taken;
        event_high[i] = tick;
        event_high_start[i] = start;
        if (taken < last_taken)
          fail($sformatf("%s: taken in tick %0d, before the event ahead of it on arx (tick %0d)", event_name(i), taken,
                         last_taken));
        last_taken = taken;
      end
    end
    if (event_key.size() != 0) $display("stamps: %0d of %0d events inside their report windows", checked, event_key.size());
    foreach (edge_keys[k]) edge_sweep(edge_keys[k]);
    foreach (push_keys[k]) push_sweep(push_keys[k], push_tags[k], push_steps[k]);
    if (both_least > 0) both_directions();
    if (wrap_least > 0) wrap_check();
  endfunction

  // an event taken in tick 255 and the next one on arx in tick 256, whose stamp is 0
  function automatic void wrap_check();
    int wraps;
    wraps = 0;
    for (int i = 0; i + 1 < event_key.size(); i++) begin
      if (event_epoch[i] != event_epoch[i + 1] || event_taken[i] < 0 || event_taken[i + 1] < 0) continue;
      if (event_taken[i] % 256 == 255 && event_taken[i + 1] == event_taken[i] + 1) begin
        wraps++;
        $display("stamp wrap: %s, then %s", event_name(i), event_name(i + 1));
      end
    end
    if (wraps < wrap_least) fail($sformatf("stamp wrap: %0d events of tick 255 followed by one of tick 256", wraps));
  endfunction

  // The take is not seen at the pins. A sweep moves an event's take across
  // tick starts in steps of a cycle, with the same cells ahead of it on arx,
  // so its first byte leaves a fixed number of cycles D after the take.
  // Each event bounds D from its stamp and the cycle of its first byte within
  // its tick. Where one value of D is left, the events next to the bound show
  // a take in the last cycle of a tick and one in the first.
  function automatic void edge_sweep(input logic [23:0] key);
    longint least;
    longint most;
    int count;
    int last_cycle;
    int first_cycle;
    string offsets;
    least = -1;
    most = 64'h7fff_ffff_ffff_ffff;
    count = 0;
    offsets = "";
    foreach (event_key[i]) begin
      longint offset;
      if (event_key[i] != key || event_taken[i] < 0) continue;
      count++;
      offset = event_launch[i] - event_high_start[i];
      offsets = $sformatf("%s %0d%s", offsets, offset, event_taken[i] == event_high[i] ? "" : "-");
      if (event_taken[i] == event_high[i]) begin
        if (offset < most) most = offset;
      end else if (event_taken[i] == event_high[i] - 1) begin
        if (offset + 1 > least) least = offset + 1;
      end else begin
        fail($sformatf("%s: a sweep event taken more than a tick before its first byte", event_name(i)));
      end
    end
    $display("tick edges of key %06x: %0d events, first byte at cycle (- for a take in the tick before):%s", key,
             count, offsets);
    if (least < 0 || most == 64'h7fff_ffff_ffff_ffff || least > most) begin
      string bounds;
      bounds = "";
      if (least >= 0) bounds = $sformatf(" at least %0d", least);
      if (most != 64'h7fff_ffff_ffff_ffff) bounds = $sformatf("%s at most %0d", bounds, most);
      fail($sformatf("tick edges of key %06x: no take to first byte latency fits the sweep:%s", key, bounds));
      return;
    end
    last_cycle = 0;
    first_cycle = 0;
    foreach (event_key[i]) begin
      if (event_key[i] != key || event_taken[i] < 0 || least != most) continue;
      if (event_taken[i] == event_high[i] - 1 && event_launch[i] - event_high_start[i] == least - 1) last_cycle++;
      if (event_taken[i] == event_high[i] && event_launch[i] - event_high_start[i] == least) first_cycle++;
    end
    $display("tick edges of key %06x: take to first byte %0d to %0d cycles; takes in the last cycle of a tick %0d,%s",
             key, least, most, last_cycle, $sformatf(" in the first cycle %0d", first_cycle));
    if (last_cycle == 0 || first_cycle == 0)
      fail($sformatf("tick edges of key %06x: no take shown in the last and the first cycle of a tick", key));
  endfunction

  // Step n sends a command whose response carries tag + n one cycle later
  // than step n - 1, against an event whose take stays put. The queue takes
  // no event in a cycle in which a response is pushed, so where the response
  // leaves first in one step and the event in the next, the response of the
  // first step was pushed in the cycle of the take.
  function automatic void push_sweep(input logic [23:0] key, input int tag, input int steps);
    int order [$];
    int seen;
    int flips;
    string orders;
    seen = 0;
    orders = "";
    foreach (event_key[i]) begin
      int response;
      if (event_key[i] != key) continue;
      if (seen >= steps) break;
      response = -1;
      foreach (response_tag[r]) if (response_tag[r] == 8'(tag + seen)) response = r;
      if (response < 0) begin
        fail($sformatf("push sweep step %0d: no response with tag %02x", seen, 8'(tag + seen)));
        order.push_back(-1);
      end else begin
        order.push_back(response_launch[response] < event_launch[i] ? 0 : 1);
      end
      orders = {orders, order[seen] == 0 ? " response" : order[seen] == 1 ? " event" : " none"};
      seen++;
    end
    flips = 0;
    for (int n = 0; n + 1 < order.size(); n++) if (order[n] == 0 && order[n + 1] == 1) flips++;
    $display("push sweep of key %06x: %0d steps, first out:%s; responses pushed in the take cycle %0d", key, seen,
             orders, flips);
    if (seen != steps) fail($sformatf("push sweep of key %06x: %0d of %0d events seen", key, seen, steps));
    if (flips == 0) fail($sformatf("push sweep of key %06x: no response pushed in the cycle of a take", key));
  endfunction

  // One tick count serves both directions, so events of the two directions
  // taken in one tick carry the same stamp. Pairs are the same event of one
  // connection number in both directions, back to back on arx. The second is
  // taken after the first and before its own first byte, so where that byte
  // leaves in the tick of the first take, both were taken in that tick.
  function automatic void both_directions();
    int pairs;
    int same_tick;
    string orders;
    pairs = 0;
    same_tick = 0;
    orders = "";
    for (int i = 0; i + 1 < event_key.size(); i++) begin
      int j;
      j = i + 1;
      if (event_key[i][19:0] != event_key[j][19:0] || event_key[i][20] == event_key[j][20]) continue;
      if (event_launch[j] - event_launch[i] > 160 || event_taken[i] < 0 || event_taken[j] < 0) continue;
      pairs++;
      orders = {orders, event_key[i][20] ? " tx" : " rx"};
      if (event_taken[i] == event_high[j]) begin
        same_tick++;
        if (event_stamp[i] != event_stamp[j])
          fail($sformatf("%s: stamp differs from the other direction's event of the same tick", event_name(j)));
      end
      i++;
    end
    $display("both directions: %0d pairs, first taken:%s; %0d pairs taken in one tick", pairs, orders, same_tick);
    if (same_tick < both_least)
      fail($sformatf("both directions: %0d pairs taken in one tick, at least %0d expected", same_tick, both_least));
  endfunction

  function automatic void final_checks();
    for (int port = 0; port < 2; port++) begin
      for (int g = 1; g < GROUPS; g++) begin
        while (group_head[port][g] < group_list[port][g].size()) begin
          logic [287:0] entry;
          entry = expected[port][group_list[port][g][group_head[port][g]]];
          if (!entry[260]) begin
            fail($sformatf("%s group %0d: missing %s (%0d of %0d entries matched)", port == FTX ? "ftx" : "arx", g,
                           describe(entry_cell(port, entry, group_offset[port][g])), group_head[port][g],
                           group_list[port][g].size()));
            break;
          end
          group_skipped[port][g] += entry_cells(entry) - group_offset[port][g];
          group_offset[port][g] = 0;
          group_head[port][g]++;
        end
      end
      foreach (unordered_list[port][k]) begin
        int i;
        logic [287:0] entry;
        i = unordered_list[port][k];
        entry = expected[port][i];
        if (match_count[port][i] < int'(entry[271:264]))
          fail($sformatf("%s: %0d of at least %0d seen of %s", port == FTX ? "ftx" : "arx", match_count[port][i],
                         int'(entry[271:264]), describe(entry[255:128])));
      end
      if (runts[port] > runt_limit[port])
        fail($sformatf("%s: %0d runts, at most %0d expected", port == FTX ? "ftx" : "arx", runts[port],
                       runt_limit[port]));
    end
    stamp_checks();
    foreach (skip_checks[k]) begin
      int code;
      int port;
      int g;
      int known;
      code = skip_checks[k];
      port = code & 1;
      g = (code >> 4) & 15;

      // cells left out of the expected files because they are certainly dropped
      known = (code >> 16) & 16'hffff;
      $display("%s group %0d: %0d cells lost, %0d known drops, the counter read %0d", port == FTX ? "ftx" : "arx", g,
               group_skipped[port][g], known, captured[(code >> 8) & 255]);
      if (captured[(code >> 8) & 255] != 32'(group_skipped[port][g] + known))
        fail($sformatf("%s group %0d: %0d cells lost and %0d known drops, the counter read %0d",
                       port == FTX ? "ftx" : "arx", g, group_skipped[port][g], known, captured[(code >> 8) & 255]));
    end
    foreach (same_checks[k]) begin
      int first;
      int second;
      first = (same_checks[k] >> 8) & 255;
      second = same_checks[k] & 255;
      $display("counter reads %0d and %0d: %0d and %0d", first, second, captured[first], captured[second]);
      if (captured[first] != captured[second])
        fail($sformatf("counter read %0d gave %0d, read %0d gave %0d", first, captured[first], second,
                       captured[second]));
    end
  endfunction

  // fpm cells on ftx against the user cells of their connection that left before them
  logic [27:0] monitor_key [MONITORS];
  logic monitor_on [MONITORS];
  int monitor_block [MONITORS];
  int monitor_cells [MONITORS];
  logic [15:0] monitor_bip [MONITORS];
  logic [15:0] monitor_tuc [MONITORS];
  logic [7:0] monitor_mcsn [MONITORS];
  int monitor_fpm [MONITORS];
  string monitor_sizes [MONITORS];

  function automatic void fpm_monitor(input cell_t octets, input logic [127:0] seen);
    logic [31:0] header;
    header = {octets[0], octets[1], octets[2], octets[3]};
    for (int m = 0; m < MONITORS; m++) begin
      if (monitor_on[m] && header[31:4] == monitor_key[m]) begin
        if (!header[3] && seen[127:120] == KIND_USER) begin
          monitor_cells[m]++;
          for (int k = 0; k < 24; k++) monitor_bip[m] = monitor_bip[m] ^ {octets[5 + 2 * k], octets[6 + 2 * k]};
        end else if (header[3:1] == 3'b101 && seen[127:120] == KIND_OAM && octets[5] == 8'h20) begin
          logic [15:0] tuc;
          logic [15:0] bip;
          tuc = {octets[7], octets[8]};
          bip = {octets[9], octets[10]};
          if (octets[6] != monitor_mcsn[m] || tuc - monitor_tuc[m] != 16'(monitor_cells[m]) ||
              bip != monitor_bip[m])
            fail($sformatf("fpm %0d/%0d: mcsn %0d tuc %0d bip %04x, expected mcsn %0d tuc %0d bip %04x from %0d cells",
                           header[31:20], header[19:4], octets[6], tuc, bip, monitor_mcsn[m],
                           16'(monitor_tuc[m] + 16'(monitor_cells[m])), monitor_bip[m], monitor_cells[m]));
          monitor_fpm[m]++;
          monitor_sizes[m] = $sformatf("%s %0d", monitor_sizes[m], 16'(tuc - monitor_tuc[m]));
          monitor_tuc[m] = tuc;
          monitor_mcsn[m] = octets[6] + 8'd1;
          monitor_cells[m] = 0;
          monitor_bip[m] = '0;
        end
      end
    end
  endfunction

  function automatic void monitor_report();
    for (int m = 0; m < MONITORS; m++) begin
      if (monitor_on[m]) begin
        $display("fpm %0d/%0d: %0d fpm cells, blocks of%s cells, %0d cells since the last", monitor_key[m][27:16],
                 monitor_key[m][15:0], monitor_fpm[m], monitor_sizes[m], monitor_cells[m]);
        if (monitor_cells[m] >= monitor_block[m])
          fail($sformatf("fpm %0d/%0d: %0d user cells left after the last fpm cell, a block is %0d",
                         monitor_key[m][27:16], monitor_key[m][15:0], monitor_cells[m], monitor_block[m]));
      end
    end
  endfunction

  // Timer scan checks. A tick watch counts the OAM cells of one type that
  // each connection of a range of VC keys starts on a port in each of a run of
  // ticks, in any order within a tick, and wants exactly one per connection
  // and tick. A deadline wants the first OAM cell of one type and key within
  // a number of cycles of its record.
  localparam logic [7:0] C_TICK_WATCH = 8'h40;
  localparam logic [7:0] C_CELL_DEADLINE = 8'h41;
  localparam int WATCHES = 8;
  localparam int WATCH_CONNS = 128;
  localparam int WATCH_TICKS = 31;
  localparam int DEADLINES = 8;

  int watch_count;
  int watch_port [WATCHES];
  logic [7:0] watch_type [WATCHES];
  logic [11:0] watch_vpi [WATCHES];
  int watch_vci [WATCHES];
  int watch_step [WATCHES];
  int watch_conns [WATCHES];
  int watch_ticks [WATCHES];
  longint watch_first_tick [WATCHES];
  longint watch_start [WATCHES][WATCH_TICKS + 1];
  int watch_cells [WATCHES][WATCH_CONNS][WATCH_TICKS];

  int deadline_count;
  int deadline_port [DEADLINES];
  logic [7:0] deadline_type [DEADLINES];
  logic [27:0] deadline_key [DEADLINES];
  longint deadline_from [DEADLINES];
  longint deadline_limit [DEADLINES];
  longint deadline_seen [DEADLINES];

  function automatic void watch_clear();
    watch_count = 0;
    deadline_count = 0;
  endfunction

  // bit 0 port, 8:1 OAM type, 20:9 VPI, 36:21 first VCI, 43:37 connections less one, 47:44 log2 of the VCI step,
  // 52:48 ticks, 55:53 tick starts passed over before the first watched tick
  function automatic void watch_open(input logic [55:0] record);
    int w;
    longint boundary;
    logic known;
    logic all_known;
    if (watch_count == WATCHES || record[52:48] == 5'd0) begin
      fail("bad tick watch record");
      return;
    end
    w = watch_count;
    watch_count++;
    watch_port[w] = int'(record[0]);
    watch_type[w] = record[8:1];
    watch_vpi[w] = record[20:9];
    watch_vci[w] = int'(record[36:21]);
    watch_conns[w] = int'(record[43:37]) + 1;
    watch_step[w] = 1 << record[47:44];
    watch_ticks[w] = int'(record[52:48]);
    foreach (watch_cells[w][c, k]) watch_cells[w][c][k] = 0;

    // tick starts as every reading of the epoch has them
    boundary = next_boundary(cycle + 1, known);
    all_known = known;
    for (int k = 0; k < int'(record[55:53]) && boundary >= 0; k++) begin
      boundary = next_boundary(boundary + 1, known);
      all_known &= known;
    end
    watch_first_tick[w] = boundary < 0 ? -1 : current_tick(boundary);
    for (int k = 0; k <= watch_ticks[w]; k++) begin
      watch_start[w][k] = tick_start(watch_first_tick[w] + k, known);
      all_known &= known;
    end
    if (!all_known || boundary < 0) begin
      fail($sformatf("%s tick watch of type %02x: tick starts not known exactly", watch_port[w] == FTX ? "ftx" : "arx",
                     watch_type[w]));
      watch_ticks[w] = 0;
    end
  endfunction

  // bit 0 port, 8:1 OAM type, 20:9 VPI, 36:21 VCI, 55:37 cycles
  function automatic void deadline_open(input logic [55:0] record);
    int d;
    if (deadline_count == DEADLINES) begin
      fail("too many cell deadlines");
      return;
    end
    d = deadline_count;
    deadline_count++;
    deadline_port[d] = int'(record[0]);
    deadline_type[d] = record[8:1];
    deadline_key[d] = {record[20:9], record[36:21]};
    deadline_from[d] = cycle;
    deadline_limit[d] = longint'(record[55:37]);
    deadline_seen[d] = -1;
  endfunction

  function automatic void watch_cell(input int port, input logic [127:0] seen);
    logic [31:0] header;
    header = seen[119:88];
    if (seen[127:120] != KIND_OAM || header[3:1] != 3'b101) return;
    for (int w = 0; w < watch_count; w++) begin
      int offset;
      if (watch_port[w] != port || seen[87:80] != watch_type[w] || header[31:20] != watch_vpi[w]) continue;
      offset = int'(header[19:4]) - watch_vci[w];
      if (offset < 0 || offset % watch_step[w] != 0 || offset / watch_step[w] >= watch_conns[w]) continue;
      for (int k = 0; k < watch_ticks[w]; k++)
        if (cell_launch[port] >= watch_start[w][k] && cell_launch[port] < watch_start[w][k + 1])
          watch_cells[w][offset / watch_step[w]][k]++;
    end
    for (int d = 0; d < deadline_count; d++) begin
      if (deadline_port[d] != port || seen[87:80] != deadline_type[d] || header[31:4] != deadline_key[d]) continue;
      if (deadline_seen[d] < 0 && cell_launch[port] >= deadline_from[d]) deadline_seen[d] = cell_launch[port];
    end
  endfunction

  function automatic void watch_report();
    for (int w = 0; w < watch_count; w++) begin
      string name;
      string never_list;
      int missed;
      int doubled;
      int never;
      if (watch_ticks[w] == 0) continue;
      name = $sformatf("%s cells of type %02x on vpi %0d vci %0d + %0d n for %0d connections",
                       watch_port[w] == FTX ? "ftx" : "arx", watch_type[w], watch_vpi[w], watch_vci[w],
                       watch_step[w], watch_conns[w]);
      if (cycle < watch_start[w][watch_ticks[w]])
        fail($sformatf("%s: the run ended in cycle %0d, before the watched ticks end in cycle %0d", name, cycle,
                       watch_start[w][watch_ticks[w]]));
      missed = 0;
      doubled = 0;
      for (int k = 0; k < watch_ticks[w]; k++) begin
        int none;
        int more;
        none = 0;
        more = 0;
        for (int c = 0; c < watch_conns[w]; c++) begin
          if (watch_cells[w][c][k] == 0) none++;
          else if (watch_cells[w][c][k] > 1) more++;
        end
        $display("%s, tick %0d from cycle %0d: %0d sent one, %0d none, %0d more than one", name,
                 watch_first_tick[w] + k, watch_start[w][k], watch_conns[w] - none - more, none, more);
        missed += none;
        doubled += more;
      end
      never = 0;
      never_list = "";
      for (int c = 0; c < watch_conns[w]; c++) begin
        int total;
        total = 0;
        for (int k = 0; k < watch_ticks[w]; k++) total += watch_cells[w][c][k];
        if (total == 0) begin
          never++;
          never_list = $sformatf("%s %0d", never_list, watch_vci[w] + c * watch_step[w]);
        end
      end
      if (missed != 0 || doubled != 0)
        fail($sformatf("%s: %0d connection ticks without a cell and %0d with more than one in ticks %0d to %0d%s",
                       name, missed, doubled, watch_first_tick[w], watch_first_tick[w] + watch_ticks[w] - 1,
                       never != 0 ? $sformatf("; no cell at all from vci%s", never_list) : ""));
    end
    for (int d = 0; d < deadline_count; d++) begin
      string name;
      name = $sformatf("%s cell of type %02x on vpi %0d vci %0d", deadline_port[d] == FTX ? "ftx" : "arx",
                       deadline_type[d], deadline_key[d][27:16], deadline_key[d][15:0]);
      if (deadline_seen[d] < 0) begin
        fail($sformatf("%s: none left after cycle %0d, limit %0d cycles", name, deadline_from[d], deadline_limit[d]));
      end else begin
        $display("%s: first byte %0d cycles after cycle %0d, limit %0d", name, deadline_seen[d] - deadline_from[d],
                 deadline_from[d], deadline_limit[d]);
        if (deadline_seen[d] - deadline_from[d] > deadline_limit[d])
          fail($sformatf("%s: first byte %0d cycles after cycle %0d, limit %0d", name,
                         deadline_seen[d] - deadline_from[d], deadline_from[d], deadline_limit[d]));
      end
    end
  endfunction

  // transmit port capture on both edges of the forwarded clock
  real last_change [2];
  real last_edge [2];
  real ready_fell [2];
  cell_t assembling [2];
  int assembled [2];
  real soc_time [2];
  real byte_time [2];
  logic stray_ok [2];

  task automatic capture_port(input int port);
    forever begin
      logic valid;
      logic soc;
      logic [7:0] data;
      if (port == FTX) @(ftx_clk);
      else @(arx_clk);
      last_edge[port] = $realtime;
      if (port == FTX) begin
        valid = ftx_valid;
        soc = ftx_soc;
        data = ftx_data;
      end else begin
        valid = arx_valid;
        soc = arx_soc;
        data = arx_data;
      end
      if (capture_on && rst_n) begin
        if (window_check && $realtime - last_change[port] < 3.5)
          fail($sformatf("%s data changed %0.3f ns before an edge", port == FTX ? "ftx" : "arx",
                         $realtime - last_change[port]));
        if (valid === 1'b1) begin
          if (soc === 1'b1) begin
            if ((port == FTX ? ftx_ready : arx_ready) === 1'b0 &&
                $realtime - ready_fell[port] > 4.5 * period_ns + 1.0)
              fail($sformatf("%s starts a cell %0.1f ns after its ready fell", port == FTX ? "ftx" : "arx",
                             $realtime - ready_fell[port]));
            if (assembled[port] > 0) begin
              runts[port]++;
              restarted(port, ($realtime - byte_time[port]) / period_ns);
            end
            assembled[port] = 0;
            soc_time[port] = $realtime;
            cell_launch[port] = cycle_at(last_change[port]);
            cell_launch_epoch[port] = epoch;
            stray_ok[port] = 1'b0;
          end
          if (soc === 1'b1 || assembled[port] > 0) begin
            byte_time[port] = $realtime;
            assembling[port][assembled[port]] = data;
            assembled[port]++;
            if (port == ARX && assembled[port] == 6 && assembling[port][5][7] && assembling[port][5] != 8'he0 &&
                {assembling[port][0], assembling[port][1], assembling[port][2], assembling[port][3]} == 32'h000001f0)
              responses_started++;
            if (assembled[port] == 53) begin
              assembled[port] = 0;
              cell_done(port, assembling[port], soc_time[port]);
            end
          end else if (!stray_ok[port]) begin
            fail($sformatf("%s: valid byte outside a cell", port == FTX ? "ftx" : "arx"));
          end
        end else if (valid !== 1'b0) begin
          fail($sformatf("%s: valid is %b", port == FTX ? "ftx" : "arx", valid));
        end
      end
    end
  endtask

  always @(ftx_data or ftx_soc or ftx_valid) begin
    last_change[FTX] = $realtime;
    if (capture_on && rst_n && window_check && $realtime - last_edge[FTX] < 3.5)
      fail($sformatf("ftx data changed %0.3f ns after an edge", $realtime - last_edge[FTX]));
  end

  // a cell cut by a transmit port reset, and the next cell on that port
  function automatic void restarted(input int port, input real gap);
    restart_count[port]++;
    if (gap > restart_max[port]) restart_max[port] = gap;
    if (restart_limit[port] > 0.0 && gap > restart_limit[port])
      fail($sformatf("%s starts a cell %0.1f cycles after the runt's last byte, limit %0.1f",
                     port == FTX ? "ftx" : "arx", gap, restart_limit[port]));
  endfunction

  always @(negedge ftx_ready) ready_fell[FTX] = $realtime;
  always @(negedge arx_ready) ready_fell[ARX] = $realtime;

  always @(arx_data or arx_soc or arx_valid) begin
    last_change[ARX] = $realtime;
    if (capture_on && rst_n && window_check && $realtime - last_edge[ARX] < 3.5)
      fail($sformatf("arx data changed %0.3f ns after an edge", $realtime - last_edge[ARX]));
  end

  function automatic void cell_done(input int port, input cell_t octets, input real when);
    logic [127:0] seen;
    seen = decode(octets);
    cells_seen[port]++;
    if (port == FTX) fpm_monitor(octets, seen);
    watch_cell(port, seen);
    if (seen[127:120] == KIND_RAW && errors < ERROR_LIMIT) begin
      string text;
      text = "";
      foreach (octets[n]) text = {text, $sformatf(" %02x", octets[n])};
      $display("cell on %s matches no cell form:%s", port == FTX ? "ftx" : "arx", text);
    end
    if (port == ARX && seen[127:120] == KIND_OAM && seen[119:88] == 32'h000001f0) begin
      if (seen[87:80] == 8'he0) begin
        events_seen++;
        event_key.push_back(seen[71:48]);
        event_stamp.push_back(seen[47:40]);
        event_rest.push_back(seen[39:0]);
        event_launch.push_back(cell_launch[ARX]);
        event_epoch.push_back(cell_launch_epoch[ARX]);
        foreach (edge_keys[k]) if (edge_keys[k] == seen[71:48]) sweep_follow(seen[47:40], cell_launch[ARX]);
      end else if (seen[87]) begin
        responses_seen++;
        response_seen(seen, cell_launch[ARX]);
        response_tag.push_back(seen[79:72]);
        response_launch.push_back(cell_launch[ARX]);
      end
    end
    if (slot_window) begin
      if (slot_cells[port] == 0) slot_first[port] = when;
      slot_last[port] = when;
      slot_cells[port]++;
    end
    match_cell(port, seen, when);
  endfunction

  // a partial cell left by a reset counts as a runt
  always @(negedge rst_n) begin
    mbist_running = 1'b0;
    for (int port = 0; port < 2; port++) begin
      if (assembled[port] > 0) runts[port]++;
      assembled[port] = 0;
      stray_ok[port] = 1'b1;
    end
  end

  // ports quiet while the chip is in reset
  int reset_cycles;
  longint atx_low_cycles;
  logic span_window;
  longint span_longest;
  longint mbist_cycles;
  always @(posedge clk) begin
    if (!rst_n) reset_cycles <= reset_cycles + 1;
    else reset_cycles <= 0;
    if (capture_on && !rst_n && reset_cycles >= 3) begin
      if (ftx_valid !== 1'b0 || arx_valid !== 1'b0) fail("a transmit port sends valid in reset");
      if (atx_ready !== 1'b0) fail("atx_ready high in reset");
    end
    if (mbist_running) mbist_cycles <= mbist_cycles + 1;
    else mbist_cycles <= 0;
    if (capture_on && mbist_running && mbist_cycles > 200 && mbist_done !== 1'b1) begin
      if (ftx_valid !== 1'b0 || arx_valid !== 1'b0) fail("a transmit port sends valid during memory BIST");
      if (atx_ready !== 1'b0) fail("atx_ready high during memory BIST");
    end
    if (capture_on && rst_n && !mbist_running && atx_ready === 1'b0) atx_low_cycles <= atx_low_cycles + 1;
    else atx_low_cycles <= 0;
    if (atx_low_cycles == 5088 + 600) fail("atx_ready low for more than 64 slots");
  end

  always @(posedge clk) if (span_window && atx_low_cycles > span_longest) span_longest = atx_low_cycles;

  // forwarded clocks and launch phase
  // A forwarded clock rises on a falling core edge, falls on a rising one and
  // is low in reset. A transmit pin changes only one core cycle before the
  // next forwarded edge, through port resets too, so never in the time step
  // of an edge. Both are judged while rst_n is high, because rst_n clears the
  // pins at once.
  real forwarded_at [2];
  real pins_at [2];
  logic pins_open [2];
  logic pins_twice [2];
  int polarity_misses [2];
  int reset_level_misses [2];
  int launch_misses [2];

  initial begin
    forwarded_at = '{-1.0, -1.0};
    pins_at = '{-1.0, -1.0};
    pins_open = '{1'b0, 1'b0};
    pins_twice = '{1'b0, 1'b0};
  end

  function automatic string transmit_name(input int port);
    return port == FTX ? "ftx" : "arx";
  endfunction

  function automatic void launch_miss(input int port, input string message);
    launch_misses[port]++;
    if (launch_misses[port] <= 8) fail($sformatf("%s %s", transmit_name(port), message));
  endfunction

  function automatic void forwarded_edge(input int port, input logic level);
    forwarded_at[port] = $realtime;
    if (!capture_on || rst_n !== 1'b1) return;
    if (level === clk) begin
      polarity_misses[port]++;
      if (polarity_misses[port] == 1)
        fail($sformatf("%s_clk %s on a %s core edge", transmit_name(port), level ? "rose" : "fell",
                       clk ? "rising" : "falling"));
    end
    if (pins_open[port]) begin
      real lead;
      lead = ($realtime - pins_at[port]) / period_ns;
      if (lead < 1.0 - 1.0e-3 || lead > 1.0 + 1.0e-3)
        launch_miss(port, $sformatf("pins changed %0.2f core cycles before a forwarded clock edge, not one%s", lead,
                                    pins_twice[port] ? ", and once more before that" : ""));
      else if (pins_twice[port])
        launch_miss(port, "pins changed twice between forwarded clock edges");
      pins_open[port] = 1'b0;
      pins_twice[port] = 1'b0;
    end
  endfunction

  function automatic void pins_changed(input int port);
    if (!capture_on || rst_n !== 1'b1) return;
    if (forwarded_at[port] == $realtime) begin
      launch_miss(port, "pins changed in the time step of a forwarded clock edge");
      return;
    end
    if (pins_open[port] && pins_at[port] != $realtime) pins_twice[port] = 1'b1;
    pins_at[port] = $realtime;
    pins_open[port] = 1'b1;
  endfunction

  always @(posedge ftx_clk) forwarded_edge(FTX, 1'b1);
  always @(negedge ftx_clk) forwarded_edge(FTX, 1'b0);
  always @(posedge arx_clk) forwarded_edge(ARX, 1'b1);
  always @(negedge arx_clk) forwarded_edge(ARX, 1'b0);
  always @(ftx_data or ftx_soc or ftx_valid) pins_changed(FTX);
  always @(arx_data or arx_soc or arx_valid) pins_changed(ARX);
  always @(negedge rst_n) begin
    pins_open = '{1'b0, 1'b0};
    pins_twice = '{1'b0, 1'b0};
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      for (int port = 0; port < 2; port++) begin
        if ((port == FTX ? ftx_clk : arx_clk) !== 1'b0) begin
          reset_level_misses[port]++;
          if (reset_level_misses[port] == 1) fail($sformatf("%s_clk is not low in reset", transmit_name(port)));
        end
      end
    end
  end

  function automatic void forwarded_start();
    polarity_misses = '{0, 0};
    reset_level_misses = '{0, 0};
    launch_misses = '{0, 0};
  endfunction

  function automatic void forwarded_report();
    for (int port = 0; port < 2; port++) begin
      if (polarity_misses[port] > 1)
        fail($sformatf("%s_clk edges on the wrong core edge: %0d in this run", transmit_name(port),
                       polarity_misses[port]));
      if (reset_level_misses[port] > 1)
        fail($sformatf("%s_clk not low in reset at %0d core edges in this run", transmit_name(port),
                       reset_level_misses[port]));
      if (launch_misses[port] > 8)
        fail($sformatf("%s pins changed off the launch phase %0d times in this run", transmit_name(port),
                       launch_misses[port]));
    end
  endfunction

  task automatic wait_cycles(input longint count);
    longint stop_at;
    stop_at = cycle + count;
    while (cycle < stop_at) @(posedge clk);
  endtask

  task automatic end_case();
    watch_report();
    final_checks();
    forwarded_report();
    if (figures_on) begin
      if (slot_result > 0.0) $display("FIGURE slot_cycles %0.2f", slot_result);
      $display("FIGURE latency_cycles %0.2f", latency_max);
      $display("FIGURE staged_bytes %0d", oam_pkg::STAGE_BYTES);
      if (latency_count == 0) fail("no latency probe was seen");
    end

    // windows for the power measurement
    if (marked[0]) $display("FIGURE load_from_ns %0.1f", marks[0]);
    if (marked[1]) $display("FIGURE load_to_ns %0.1f", marks[1]);
    if (marked[2]) $display("FIGURE idle_from_ns %0.1f", marks[2]);
    if (marked[3]) $display("FIGURE idle_to_ns %0.1f", marks[3]);
    if (latency_check) begin
      $display("latency: %0d probes, largest %0.2f cycles, limit %0.2f", latency_count, latency_max, latency_limit);
      if (latency_count == 0) fail("latency check on, but no probe was seen");
    end
    for (int port = 0; port < 2; port++) begin
      if (restart_count[port] > 0)
        $display("%s restarts after a cut: %0d, largest gap %0.1f cycles", port == FTX ? "ftx" : "arx",
                 restart_count[port], restart_max[port]);
    end
    if (backlog_count > 0)
      $display("backlog probes: %0d, largest %0.2f cycles, limit %0.2f; in order:%s", backlog_count, backlog_max,
               latency_limit + 79.5 * real'(backlog_slots), backlog_list);
    if (backlog_armed && backlog_count == 0) fail("backlog limit set, but no probe was seen");
    monitor_report();
    if (response_count > 0)
      $display("responses timed: %0d, largest delay %0.1f cycles, limit %0.1f", response_count, response_max,
               response_limit);
    if (command_end.size() != 0) fail($sformatf("%0d timed commands without a response", command_end.size()));
    $display("cells seen: ftx %0d, arx %0d; responses %0d, events %0d; cycles %0d", cells_seen[FTX], cells_seen[ARX],
             responses_seen, events_seen, cycle);
  endtask

  task automatic finish_run();
    end_case();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    finished = 1'b1;
    $finish;
  endtask

  task automatic control();
    int index;
    logic [63:0] record;
    index = 0;
    forever begin
      record = ctl[index];
      index++;
      case (record[63:56])
        C_END: begin
          longint stop_at;
          stop_at = cycle + longint'(record[31:0]);
          while (!(flags[4094] && flags[4095]) && cycle < stop_at) @(posedge clk);
          while (cycle < stop_at) begin
            logic done;
            done = 1'b1;
            for (int port = 0; port < 2; port++) begin
              for (int g = 1; g < GROUPS; g++) if (group_head[port][g] < group_list[port][g].size()) done = 1'b0;
              foreach (unordered_list[port][k])
                if (match_count[port][unordered_list[port][k]] < int'(expected[port][unordered_list[port][k]][271:264]))
                  done = 1'b0;
            end
            if (done) break;
            @(posedge clk);
          end
          wait_cycles(2000);

          // the next run of +then= follows in the same simulation, from its own chip reset
          if (next_name != "") begin
            int comma;
            end_case();
            comma = next_name.len();
            for (int k = next_name.len() - 1; k >= 0; k--) if (next_name[k] == ",") comma = k;
            start_case(next_name.substr(0, comma - 1));
            next_name = comma < next_name.len() ? next_name.substr(comma + 1, next_name.len() - 1) : "";
            case_number++;
            index = 0;
          end else begin
            finish_run();
            forever @(posedge clk);
          end
        end
        C_WAIT_CYCLES: wait_cycles(longint'(record[31:0]));
        C_RESET: begin
          @(posedge clk);
          #(real'(record[47:32]) / 1000.0);
          rst_n = 1'b0;
          wait_cycles(longint'(record[31:0]));
          #(real'(record[47:32]) / 1000.0);
          rst_n = 1'b1;
          if (!capture_on) begin
            wait_cycles(2);
            capture_on = 1'b1;
          end
        end
        C_MBIST: begin
          mbist_start = 1'b1;
          mbist_running = 1'b1;
          wait_cycles(longint'(record[31:0]));
          mbist_start = 1'b0;
        end
        C_WAIT_MBIST: begin
          longint stop_at;
          stop_at = cycle + 60000;
          while (mbist_done !== 1'b1 && cycle < stop_at) @(posedge clk);
          if (mbist_done !== 1'b1) fail("mbist_done did not rise");
          else if (mbist_fail !== record[0]) fail($sformatf("mbist_fail is %b", mbist_fail));
          mbist_running = 1'b0;
        end
        C_CHECK_MBIST: begin
          if (mbist_done !== record[1] || mbist_fail !== record[0])
            fail($sformatf("mbist_done %b mbist_fail %b, expected %b %b", mbist_done, mbist_fail, record[1], record[0]));
        end
        C_SET_READY: begin
          if (record[8]) arx_ready = record[0];
          else ftx_ready = record[0];
        end
        C_WAIT_FLAG: while (!flags[record[11:0]]) @(posedge clk);

        C_EDGE_SWEEP: edge_keys.push_back(record[23:0]);
        C_PUSH_SWEEP: begin
          push_keys.push_back(record[23:0]);
          push_tags.push_back(int'(record[31:24]));
          push_steps.push_back(int'(record[39:32]));
        end
        C_BOTH_DIRECTIONS: both_least = int'(record[15:0]);
        C_WRAP_CHECK: wrap_least = int'(record[15:0]);

        // a given number of cycles from the next tick start at least a margin ahead, from the start of the tick
        // in progress or from the start of a given tick after the last reset, 0.3 of a cycle after its edge; a
        // swept wait lies the sweep's lead further ahead of the next tick start
        C_TICK_WAIT: begin
          longint boundary;
          logic known;
          real target;
          case (record[55:54])
            2'd1: boundary = tick_start(longint'(record[53:32]), known);
            2'd2: boundary = tick_start(current_tick(cycle), known);
            default: boundary = next_boundary(cycle + longint'(record[53:32]), known);
          endcase
          if (record[55:54] == 2'd3) boundary = boundary - sweep_lead;
          target = edge_time(boundary + longint'($signed(record[31:0]))) + 0.3 * period_ns;
          if (!known || target < $realtime) fail($sformatf("tick start not known exactly, or passed (control record %0d)",
                                                           index - 1));
          else #(target - $realtime);
        end
        C_SET_FLAG: flags[record[11:0]] = 1'b1;
        C_SLOT_WINDOW: begin
          if (record[0]) begin
            slot_cells = '{0, 0};
            slot_window = 1'b1;
          end else begin
            slot_window = 1'b0;
            slot_result = 0.0;
            for (int port = 0; port < 2; port++) begin
              real mean;
              if (slot_cells[port] < 2) begin
                fail("slot window saw fewer than two cells");
              end else begin
                mean = (slot_last[port] - slot_first[port]) / period_ns / real'(slot_cells[port] - 1);
                $display("slot window %s: %0d cells, %0.4f core cycles a cell", port == FTX ? "ftx" : "arx",
                         slot_cells[port], mean);
                if (mean > slot_result) slot_result = mean;
              end
            end
          end
        end
        C_RUNT_LIMIT: runt_limit[record[0]] = int'(record[31:16]);
        C_WATCHDOG: ;
        C_WINDOW_CHECK: window_check = record[0];
        C_CHECK_SKIPS: skip_checks.push_back(int'(record[31:0]));
        C_SAME_CAPTURE: same_checks.push_back(int'(record[15:0]));
        C_MARK: begin
          marks[record[1:0]] = $realtime;
          marked[record[1:0]] = 1'b1;
        end
        C_FIGURES: figures_on = 1'b1;
        C_LATENCY_CHECK: latency_check = record[0];
        C_RESPONSE_LIMIT: response_limit = real'(record[31:0]);
        C_TEST_MODE: test_mode = record[0];
        C_RESTART_LIMIT: restart_limit[record[32]] = real'(record[31:0]);
        C_BACKLOG_LIMIT: begin
          backlog_slots = int'(record[7:0]);
          if (backlog_slots > 0) backlog_armed = 1'b1;
        end

        // longest atx_ready low span between opening and closing
        C_READY_SPAN: begin
          if (record[32]) begin
            span_window = 1'b1;
            span_longest = 0;
          end else begin
            span_window = 1'b0;
            $display("atx_ready low span: longest %0d cycles, least %0d", span_longest, record[31:0]);
            if (span_longest < longint'(record[31:0]))
              fail($sformatf("atx_ready low for %0d cycles at most, expected at least %0d", span_longest,
                             record[31:0]));
          end
        end
        C_FPM_MONITOR: begin
          int m;
          m = int'(record[41:40]);
          monitor_on[m] = 1'b1;
          monitor_key[m] = record[27:0];
          monitor_block[m] = 128 << record[33:32];
          monitor_cells[m] = 0;
          monitor_bip[m] = '0;
          monitor_tuc[m] = '0;
          monitor_mcsn[m] = '0;
          monitor_fpm[m] = 0;
          monitor_sizes[m] = "";
        end
        C_TICK_WATCH: watch_open(record[55:0]);
        C_CELL_DEADLINE: deadline_open(record[55:0]);
        default: fail($sformatf("bad control record %0d", index - 1));
      endcase
    end
  endtask

  // watchdog
  longint watchdog_limit;
  always @(posedge clk) begin
    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      finish_run();
    end
    if (errors > ERROR_LIMIT && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // state and files of one run
  task automatic start_case(input string name);
    string folder;
    flags = '0;
    window_check = 1'b1;
    runts = '{0, 0};
    runt_limit = '{0, 0};
    cells_seen = '{0, 0};
    responses_seen = 0;
    events_seen = 0;
    latency_max = 0.0;
    latency_count = 0;
    latency_check = 1'b0;
    backlog_slots = 0;
    backlog_armed = 1'b0;
    backlog_max = 0.0;
    backlog_count = 0;
    backlog_list = "";
    span_window = 1'b0;
    span_longest = 0;
    foreach (monitor_on[m]) monitor_on[m] = 1'b0;
    watch_clear();
    response_limit = 1.0e9;
    restart_limit = '{0.0, 0.0};
    restart_max = '{0.0, 0.0};
    restart_count = '{0, 0};
    response_max = 0.0;
    response_count = 0;
    responses_started = 0;
    slot_window = 1'b0;
    slot_cells = '{0, 0};
    slot_first = '{0.0, 0.0};
    slot_last = '{0.0, 0.0};
    slot_result = 0.0;
    figures_on = 1'b0;
    marks = '{0.0, 0.0, 0.0, 0.0};
    marked = 4'h0;
    gaps_on = '{1'b0, 1'b0};
    gap_state = '{32'h0, 32'h0};
    gap_least = '{0, 0};
    gap_most = '{0, 0};
    gap_longest = '{0, 0};
    gap_total = '{0, 0};
    port_ppb = '{0, 0};
    both_least = 0;
    wrap_least = 0;
    sweep_lead = 0;
    sweep_step = 2;
    sweep_last = 0;
    foreach (captured[k]) captured[k] = '0;
    watchdog_limit = cycle + 3000000;
    skip_checks = {};
    same_checks = {};
    command_end = {};
    probe_in[FRX] = {};
    probe_in[ATX] = {};
    probe_slots[FRX] = {};
    probe_slots[ATX] = {};
    cell_last[FRX] = {};
    cell_last[ATX] = {};
    cell_epoch[FRX] = {};
    cell_epoch[ATX] = {};
    command_opcode = {};
    command_tag = {};
    command_register = {};
    command_value = {};
    command_last = {};
    event_key = {};
    event_stamp = {};
    event_rest = {};
    event_launch = {};
    event_epoch = {};
    response_tag = {};
    response_launch = {};
    edge_keys = {};
    push_keys = {};
    push_tags = {};
    push_steps = {};
    forwarded_start();
    test_name = name;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    folder = {folder, "/", test_name, "/"};
    // a missing or empty file leaves the all-ones fill, which fails the run below
    foreach (stim_load[i]) stim_load[i] = '1;
    foreach (expected_load[i]) expected_load[i] = '1;
    foreach (keys_load[i]) keys_load[i] = '1;
    foreach (ctl[i]) ctl[i] = '1;
    foreach (windows[i]) windows[i] = '1;
    $readmemh({folder, "frx.hex"}, stim_load);
    foreach (stim_load[i]) stim[FRX][i] = stim_load[i];
    if (stim_load[0] === '1) fail("frx.hex missing or empty");
    $readmemh({folder, "atx.hex"}, stim_load);
    foreach (stim_load[i]) stim[ATX][i] = stim_load[i];
    if (stim_load[0] === '1) fail("atx.hex missing or empty");
    $readmemh({folder, "control.hex"}, ctl);
    $readmemh({folder, "frx_keys.hex"}, keys_load);
    foreach (keys_load[i]) keys[FRX][i] = keys_load[i];
    if (keys_load[0] === '1) fail("frx_keys.hex missing or empty");
    $readmemh({folder, "atx_keys.hex"}, keys_load);
    foreach (keys_load[i]) keys[ATX][i] = keys_load[i];
    if (keys_load[0] === '1) fail("atx_keys.hex missing or empty");
    $readmemh({folder, "ftx_expected.hex"}, expected_load);
    foreach (expected_load[i]) expected[FTX][i] = expected_load[i];
    if (expected_load[0] === '1) fail("ftx_expected.hex missing or empty");
    $readmemh({folder, "arx_expected.hex"}, expected_load);
    foreach (expected_load[i]) expected[ARX][i] = expected_load[i];
    if (expected_load[0] === '1) fail("arx_expected.hex missing or empty");
    $readmemh({folder, "events.hex"}, windows);
    if (windows[0][95:88] != 8'h01 && windows[0][95:88] != KIND_END) fail("events.hex missing or empty");
    if (ctl[0][63:56] == C_WATCHDOG) watchdog_limit = cycle + longint'(ctl[0][31:0]);
    else fail("control.hex missing or without a watchdog");
    if (errors != 0) begin
      $display("BENCH FAIL: run files of %s", test_name);
      $finish;
    end
    load_expected(FTX);
    load_expected(ARX);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
  endtask

  initial begin
    // From a random start state the design's assertions are off until rst_n
    // has been low for a few cycles, and rst_n gets a falling edge, so that
    // every asynchronous reset acts.
    $assertoff;
    capture_on = 1'b0;
    rst_n = 1'b1;
    clk = 1'b0;
    frx_clk = 1'b0;
    atx_clk = 1'b0;
    #0.001;
    rst_n = 1'b0;
    frx_data = 8'h00;
    frx_soc = 1'b0;
    frx_valid = 1'b0;
    atx_data = 8'h00;
    atx_soc = 1'b0;
    atx_valid = 1'b0;
    ftx_ready = 1'b1;
    arx_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    mbist_start = 1'b0;
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    epoch = -1;
    epochs = 0;
    case_number = 0;
    byte_time = '{0.0, 0.0};
    last_change = '{0.0, 0.0};
    last_edge = '{0.0, 0.0};
    ready_fell = '{0.0, 0.0};
    assembled = '{0, 0};
    soc_time = '{0.0, 0.0};
    stray_ok = '{1'b1, 1'b1};
    reset_cycles = 0;
    atx_low_cycles = 0;
    mbist_running = 1'b0;
    mbist_cycles = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.573;
    if (period_ns < 1.0) begin
      $display("BENCH FAIL: period_ns %0f", period_ns);
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    port_half_ns = '{1.5 * period_ns, 1.5 * period_ns};
    latency_limit = 24.5 + 1.5 * real'(oam_pkg::STAGE_BYTES);
    port_phase_ns = '{3.1, 7.7};
    if (!$value$plusargs("then=%s", next_name)) next_name = "";
    start_case(test_name);

    fork
      begin
        wait_cycles(4);
        $asserton;
      end
      core_clock();
      port_clock(FRX);
      port_clock(ATX);
      drive_port(FRX);
      drive_port(ATX);
      capture_port(FTX);
      capture_port(ARX);
      control();
    join_none
  end

endmodule
