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

  task automatic send_cell(input int port, input logic [159:0] record, input logic [127:0] desc, input int length);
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
    if (length == 53) draw_gaps(port);
    else foreach (gap_at[port][n]) gap_at[port][n] = 0;
    repeat (pre_gap + gap_at[port][0]) put_byte(port, 1'b0, 1'b0, 8'h00);
    if (port == ATX) begin
      while (atx_ready !== 1'b1) put_byte(port, 1'b0, 1'b0, 8'h00);
    end
    first_byte = 0.0;
    inner_gaps = 0.0;
    for (int n = 0; n < length; n++) begin
      if (n != 0) begin
        real gap_from;
        gap_from = $realtime;
        if (n == mid_pos && length == 53) repeat (mid_len) put_byte(port, 1'b0, 1'b0, 8'h00);
        repeat (gap_at[port][n]) put_byte(port, 1'b0, 1'b0, 8'h00);
        inner_gaps += $realtime - gap_from;
      end
      put_byte(port, 1'b1, n == 0, octets[n]);
      if (n == 0) first_byte = $realtime + port_half_ns[port] / 2.0;
    end

    // a probe is timed from its first byte, less the time that valid was low inside it
    if (record[128]) begin
      probe_in[port].push_back(first_byte + inner_gaps);
      probe_slots[port].push_back(backlog_slots);
    end
    if (record[129]) command_end.push_back($realtime + port_half_ns[port] / 2.0);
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
          flags[4094 + port] = 1'b1;
          forever put_byte(port, 1'b0, 1'b0, 8'h00);
        end
        S_CELL: send_cell(port, record, record[127:0], 53);
        S_TRUNC: send_cell(port, record, record[127:0], int'(record[143:138]));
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
    if (seen[127:120] == KIND_RAW && errors < ERROR_LIMIT) begin
      string text;
      text = "";
      foreach (octets[n]) text = {text, $sformatf(" %02x", octets[n])};
      $display("cell on %s matches no cell form:%s", port == FTX ? "ftx" : "arx", text);
    end
    if (port == ARX && seen[127:120] == KIND_OAM && seen[119:88] == 32'h000001f0) begin
      if (seen[87:80] == 8'he0) events_seen++;
      else if (seen[87]) responses_seen++;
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

  task automatic wait_cycles(input longint count);
    longint stop_at;
    stop_at = cycle + count;
    while (cycle < stop_at) @(posedge clk);
  endtask

  task automatic finish_run();
    final_checks();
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
          finish_run();
          forever @(posedge clk);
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

  initial begin
    string folder;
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
    flags = '0;
    window_check = 1'b1;
    finished = 1'b0;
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
    response_limit = 1.0e9;
    restart_limit = '{0.0, 0.0};
    restart_max = '{0.0, 0.0};
    restart_count = '{0, 0};
    byte_time = '{0.0, 0.0};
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
    gaps_on = '{1'b0, 1'b0};
    gap_state = '{32'h0, 32'h0};
    gap_least = '{0, 0};
    gap_most = '{0, 0};
    gap_longest = '{0, 0};
    gap_total = '{0, 0};
    port_ppb = '{0, 0};
    watchdog_limit = 3000000;
    foreach (captured[k]) captured[k] = '0;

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
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    folder = {folder, "/", test_name, "/"};
    // a missing or empty file leaves the all-ones fill, which fails the run below
    foreach (stim_load[i]) stim_load[i] = '1;
    foreach (expected_load[i]) expected_load[i] = '1;
    foreach (keys_load[i]) keys_load[i] = '1;
    foreach (ctl[i]) ctl[i] = '1;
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
    if (ctl[0][63:56] == C_WATCHDOG) watchdog_limit = longint'(ctl[0][31:0]);
    else fail("control.hex missing or without a watchdog");
    if (errors != 0) begin
      $display("BENCH FAIL: run files of %s", test_name);
      $finish;
    end
    load_expected(FTX);
    load_expected(ARX);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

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
