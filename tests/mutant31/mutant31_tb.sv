`timescale 1ns / 1ps

module mutant31_tb;
  import oam_pkg::*;
  import direction_pkg::*;

  localparam real CLK_NS = 8.573;
  localparam int GROUPS = 12;
  localparam int MAX_ITEMS = 4096;
  localparam int SHOWN = 8;
  localparam int DRAIN_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  // sequencer side
  logic claim_request = 1'b0;
  logic claim_waiting = 1'b0;
  logic marker_due = 1'b0;
  logic marker_request;
  marker_t marker;

  // hand-off writer
  logic write_valid;
  logic [WORD_BITS-1:0] write_word;
  logic [15:0] write_data;

  // egress side
  logic user_start;
  logic user_byte_take;
  logic user_first_take;
  logic fpm_take;
  logic out_ready;
  logic out_port_up;
  logic over_limit;
  logic rsp_valid;
  logic cross_valid;
  logic cc_valid;
  logic rsp_take;
  logic cross_take;
  logic cc_take;
  logic send_busy;
  build_req_t insert_request;

  // both copies
  logic claim_ok [2];
  logic marker_ok [2];
  logic marker_busy [2];
  logic [3:0] cells [2];
  logic [3:0] free_slots [2];
  logic user_ready [2];
  logic [7:0] user_byte [2];
  logic user_byte_valid [2];
  logic fpm_valid [2];
  build_req_t fpm_request [2];
  logic busy [2];
  logic mbist_fail [2];

  user_fifo #(.DIR(1'b0)) plain (
    .clk(clk),
    .rst_n(rst_n),
    .claim_request(claim_request),
    .claim_waiting(claim_waiting),
    .claim_ok(claim_ok[0]),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_data(write_data),
    .marker_request(marker_request),
    .marker(marker),
    .marker_ok(marker_ok[0]),
    .marker_busy(marker_busy[0]),
    .cells(cells[0]),
    .free_slots(free_slots[0]),
    .user_ready(user_ready[0]),
    .user_start(user_start),
    .user_byte(user_byte[0]),
    .user_byte_valid(user_byte_valid[0]),
    .user_byte_take(user_byte_take),
    .user_first_take(user_first_take),
    .fpm_valid(fpm_valid[0]),
    .fpm_request(fpm_request[0]),
    .fpm_take(fpm_take),
    .busy(busy[0]),
    .mbist('0),
    .mbist_fail(mbist_fail[0])
  );

  user_fifo_mutant31 #(.DIR(1'b0)) mutated (
    .clk(clk),
    .rst_n(rst_n),
    .claim_request(claim_request),
    .claim_waiting(claim_waiting),
    .claim_ok(claim_ok[1]),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_data(write_data),
    .marker_request(marker_request),
    .marker(marker),
    .marker_ok(marker_ok[1]),
    .marker_busy(marker_busy[1]),
    .cells(cells[1]),
    .free_slots(free_slots[1]),
    .user_ready(user_ready[1]),
    .user_start(user_start),
    .user_byte(user_byte[1]),
    .user_byte_valid(user_byte_valid[1]),
    .user_byte_take(user_byte_take),
    .user_first_take(user_first_take),
    .fpm_valid(fpm_valid[1]),
    .fpm_request(fpm_request[1]),
    .fpm_take(fpm_take),
    .busy(busy[1]),
    .mbist('0),
    .mbist_fail(mbist_fail[1])
  );

  // The chip's own egress reads the unchanged copy, and both copies get its takes. While every
  // output agrees, this is the same as each copy having an egress of its own.
  egress_select #(.DIR(1'b0)) send (
    .clk(clk),
    .rst_n(rst_n),
    .over_limit(over_limit),
    .slot_freed(2'b00),
    .fpm_valid(fpm_valid[0]),
    .fpm_request(fpm_request[0]),
    .fpm_take(fpm_take),
    .rsp_valid(rsp_valid),
    .rsp_request(insert_request),
    .rsp_take(rsp_take),
    .cross_valid(cross_valid),
    .cross_request(insert_request),
    .cross_take(cross_take),
    .cc_valid(cc_valid),
    .cc_header(insert_request.header),
    .cc_take(cc_take),
    .user_ready(user_ready[0]),
    .user_start(user_start),
    .user_byte(user_byte[0]),
    .user_byte_valid(user_byte_valid[0]),
    .user_byte_take(user_byte_take),
    .user_first_take(user_first_take),
    .out_byte(),
    .out_soc(),
    .out_valid(),
    .out_ready(out_ready),
    .out_port_up(out_port_up),
    .cell_out(),
    .busy(send_busy)
  );

  // random numbers, the same in every simulator
  logic [31:0] seed = 32'h2f6e_1d31;

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // stimulus settings
  int egress_mode = 0;
  int insert_percent = 0;
  int marker_percent = 0;
  int waiting_percent = 0;
  int gap_word = -1;
  int gap_cycles = 0;
  int cut_words = CELL_WORDS;

  // cell contents, from the cell number
  function automatic logic [7:0] cell_byte(input int number, input int index);
    if (index >= CELL_BYTES) return 8'h00;
    return 8'(number * 37 + index * 11 + 5 + (number >> 3));
  endfunction

  function automatic logic [15:0] cell_word(input int number, input int index);
    return {cell_byte(number, 2 * index), cell_byte(number, 2 * index + 1)};
  endfunction

  function automatic marker_t marker_content(input int number);
    marker_t value;
    value.header = 32'h0501_0a30 ^ 32'(number * 32'h0001_0203);
    value.mcsn = 8'(number);
    value.tuc = 16'(number * 7 + 1);
    value.bip = 16'(number * 13 + 9);
    return value;
  endfunction

  // group bookkeeping
  string group_names [GROUPS];
  bit group_protocol [GROUPS];
  int group = 0;
  int group_count = 0;
  int full_group;
  int marker_group;
  int reset_group;
  int short_gap_group;
  int long_gap_group;
  int claimed [GROUPS];
  int dropped [GROUPS];
  int delivered [GROUPS];
  int markers_placed [GROUPS];
  int markers_read [GROUPS];
  int words_written [GROUPS];
  int gaps [GROUPS];
  int cuts [GROUPS];
  int resets_writing [GROUPS];
  int resets_reading [GROUPS];
  int full_cycles [GROUPS];
  int through_fetches [GROUPS];
  int edge_fetches [GROUPS];
  int first_word_fetches [GROUPS];
  int early_whole [GROUPS];
  int differing [GROUPS];
  int left_over [GROUPS];
  string first_difference [GROUPS];
  int first_cell [GROUPS];
  int cell_gap [MAX_ITEMS];
  bit cell_differs [MAX_ITEMS];
  int plain_faults = 0;
  string plain_first = "";

  task automatic note_plain(input string text);
    if (plain_faults == 0) plain_first = text;
    if (plain_faults < SHOWN) $display("mutant31: unchanged copy, %s: %s", group_names[group], text);
    plain_faults++;
  endtask

  // expected order out of the fifo, cells as numbers and markers as -1 - number
  int expected [MAX_ITEMS];
  int expected_read = 0;
  int expected_write = 0;
  int cell_number = 0;
  int marker_number = 0;

  // hand-off writer, one word in every cycle as the ingress sends it, with a gap or cut when asked
  logic handoff_start;
  logic writing;
  int writing_cell;
  int next_word;
  int pause;
  bit gap_taken;
  int cell_gap_word;
  int cell_gap_cycles;
  int cell_cut_words;

  assign handoff_start = claim_request && claim_ok[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_valid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      next_word <= 0;
      pause <= 0;
      gap_taken <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      if (write_valid) begin
        write_word <= write_word + 5'd1;
      end
      if (writing) begin
        if (pause != 0) begin
          pause <= pause - 1;
        end else if (next_word == cell_gap_word && !gap_taken) begin
          pause <= cell_gap_cycles - 1;
          gap_taken <= 1'b1;
          gaps[group]++;
        end else begin
          write_valid <= 1'b1;
          write_word <= WORD_BITS'(next_word);
          write_data <= cell_word(writing_cell, next_word);
          next_word <= next_word + 1;
          if (next_word == CELL_WORDS - 1 || next_word + 1 == cell_cut_words) begin
            writing <= 1'b0;
            if (next_word + 1 < CELL_WORDS) cuts[group]++;
          end
        end
      end
      if (handoff_start) begin
        writing <= 1'b1;
        writing_cell <= cell_number;
        next_word <= 0;
        gap_taken <= 1'b0;
        cell_gap_word <= gap_word;
        cell_gap_cycles <= gap_cycles;
        cell_cut_words <= cut_words;
      end
    end
  end

  // claims and markers as the cell sequencer places them
  // A marker follows some cells a few cycles after their claim. When the fifo cannot take it,
  // the block grows and the marker follows the next cell instead.
  int marker_wait = 0;
  bit marker_owed = 1'b0;

  assign marker_request = marker_due && marker_ok[0];
  assign marker = marker_content(marker_number);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_due <= 1'b0;
      marker_wait <= 0;
      marker_owed <= 1'b0;
    end else begin
      marker_due <= 1'b0;
      if (marker_wait == 1) marker_due <= 1'b1;
      if (marker_wait != 0) marker_wait <= marker_wait - 1;
      if (marker_due) begin
        if (marker_ok[0]) begin
          expected[expected_write % MAX_ITEMS] = -1 - marker_number;
          expected_write++;
          marker_number++;
          markers_placed[group]++;
          marker_owed <= 1'b0;
        end else begin
          marker_owed <= 1'b1;
        end
      end
      if (claim_request) begin
        if (claim_ok[0]) begin
          expected[expected_write % MAX_ITEMS] = cell_number;
          expected_write++;
          cell_gap[cell_number % MAX_ITEMS] = gap_word;
          cell_differs[cell_number % MAX_ITEMS] = 1'b0;
          cell_number++;
          claimed[group]++;
          if (marker_owed || pick(1, 100) <= marker_percent) marker_wait <= pick(2, 20);
        end else begin
          dropped[group]++;
        end
      end
    end
  end

  // egress port and cells inserted ahead of user cells
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b1;
      out_port_up <= 1'b1;
      over_limit <= 1'b0;
      rsp_valid <= 1'b0;
      cross_valid <= 1'b0;
      cc_valid <= 1'b0;
      insert_request <= '0;
    end else begin
      over_limit <= cells[0] >= 4'(RX_INSERT_LIMIT);
      case (egress_mode)
        0: begin
          out_ready <= 1'b1;
          out_port_up <= 1'b1;
        end
        1: begin
          out_ready <= pick(0, 3) != 0;
          out_port_up <= 1'b1;
        end
        2: begin
          out_ready <= 1'b0;
          out_port_up <= 1'b1;
        end
        default: begin
          out_ready <= pick(0, 1);
          out_port_up <= 1'b0;
        end
      endcase
      if (rsp_take) rsp_valid <= 1'b0;
      if (cross_take) cross_valid <= 1'b0;
      if (cc_take) cc_valid <= 1'b0;
      if (!rsp_valid && !cross_valid && !cc_valid && pick(1, 1000) <= insert_percent) begin
        case (pick(0, 2))
          0: rsp_valid <= 1'b1;
          1: cross_valid <= 1'b1;
          default: cc_valid <= 1'b1;
        endcase
        insert_request <= {32'(next_random()), 32'(next_random()), 32'(next_random()), 32'(next_random())};
      end
    end
  end

  // unchanged copy against the cells and markers placed
  int byte_count = 0;
  bit in_cell = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 0;
      in_cell <= 1'b0;
    end else begin
      if (user_byte_valid[0] && (user_first_take || user_byte_take)) begin
        int item;
        int index;
        item = expected[expected_read % MAX_ITEMS];
        index = user_first_take ? 0 : byte_count;
        if (expected_read == expected_write) begin
          note_plain($sformatf("byte %0d read with nothing placed", index + 1));
        end else if (item < 0) begin
          note_plain($sformatf("user byte read where marker %0d is next", -1 - item));
        end else if (user_first_take && in_cell) begin
          note_plain($sformatf("cell %0d restarted after %0d bytes", item, byte_count));
        end else if (user_byte[0] !== cell_byte(item, index)) begin
          note_plain($sformatf("cell %0d byte %0d expected %h seen %h", item, index + 1, cell_byte(item, index),
                               user_byte[0]));
        end
        byte_count <= index + 1;
        in_cell <= 1'b1;
        if (index == CELL_BYTES - 1) begin
          byte_count <= 0;
          in_cell <= 1'b0;
          expected_read++;
          delivered[group]++;
        end
      end
      if (fpm_valid[0] && fpm_take) begin
        int item;
        marker_t sent;
        item = expected[expected_read % MAX_ITEMS];
        sent = marker_content(-1 - item);
        if (expected_read == expected_write || item >= 0) begin
          note_plain("marker read where a cell or nothing is next");
        end else if (fpm_request[0].header !== sent.header
                     || fpm_request[0].head !== {OAM_FPM, sent.mcsn, sent.tuc, sent.bip, {6{FILL_BYTE}}}) begin
          note_plain($sformatf("marker %0d read as %h", -1 - item, fpm_request[0]));
        end
        expected_read++;
        markers_read[group]++;
      end
    end
  end

  // the mutated line at work, and the reader at the hand-off edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (write_valid) words_written[group]++;
      if (cells[0] == 4'(FIFO_CELLS)) full_cycles[group]++;
      if ((mutated.done & ~plain.done) != '0) early_whole[group]++;
      if (plain.fetch && plain.read_state != 2'd2 && !plain.start_marker && !plain.head_done) begin
        through_fetches[group]++;
        if (plain.fill_words == plain.read_word + 5'd1) edge_fetches[group]++;
        if (plain.fill_words == 5'd1 && plain.read_word == 5'd0) first_word_fetches[group]++;
      end
    end
  end

  // every output of both copies in every cycle
  function automatic string differing_outputs();
    string text;
    text = "";
    if (claim_ok[0] !== claim_ok[1]) text = {text, $sformatf(" claim_ok %b/%b", claim_ok[0], claim_ok[1])};
    if (marker_ok[0] !== marker_ok[1]) text = {text, $sformatf(" marker_ok %b/%b", marker_ok[0], marker_ok[1])};
    if (marker_busy[0] !== marker_busy[1])
      text = {text, $sformatf(" marker_busy %b/%b", marker_busy[0], marker_busy[1])};
    if (cells[0] !== cells[1]) text = {text, $sformatf(" cells %0d/%0d", cells[0], cells[1])};
    if (free_slots[0] !== free_slots[1])
      text = {text, $sformatf(" free_slots %0d/%0d", free_slots[0], free_slots[1])};
    if (user_ready[0] !== user_ready[1])
      text = {text, $sformatf(" user_ready %b/%b", user_ready[0], user_ready[1])};
    if (user_byte[0] !== user_byte[1]) text = {text, $sformatf(" user_byte %h/%h", user_byte[0], user_byte[1])};
    if (user_byte_valid[0] !== user_byte_valid[1])
      text = {text, $sformatf(" user_byte_valid %b/%b", user_byte_valid[0], user_byte_valid[1])};
    if (fpm_valid[0] !== fpm_valid[1]) text = {text, $sformatf(" fpm_valid %b/%b", fpm_valid[0], fpm_valid[1])};
    if (fpm_request[0] !== fpm_request[1]) text = {text, " fpm_request"};
    if (busy[0] !== busy[1]) text = {text, $sformatf(" busy %b/%b", busy[0], busy[1])};
    if (mbist_fail[0] !== mbist_fail[1])
      text = {text, $sformatf(" mbist_fail %b/%b", mbist_fail[0], mbist_fail[1])};
    return text;
  endfunction

  always @(negedge clk) begin
    string text;
    text = differing_outputs();
    if (text != "") begin
      if (differing[group] == 0) begin
        first_difference[group] = $sformatf("at %0.1f ns (cell %0d, word %0d in hand-off):%s", $realtime,
                                            writing_cell, next_word, text);
      end
      differing[group]++;
      if (expected_read != expected_write && expected[expected_read % MAX_ITEMS] >= 0)
        cell_differs[expected[expected_read % MAX_ITEMS] % MAX_ITEMS] = 1'b1;
    end
  end

  // resets from outside, in the middle of a cycle
  task automatic reset_now();
    #(CLK_NS / 4.0);
    if (writing) resets_writing[group]++;
    if (plain.read_state != 2'd0 || plain.read_pending) resets_reading[group]++;
    rst_n = 1'b0;
    expected_read = 0;
    expected_write = 0;
    repeat (2) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic start_group(input string name, input bit protocol, input int mode);
    group_names[group] = name;
    group_protocol[group] = protocol;
    egress_mode = mode;
    insert_percent = 0;
    marker_percent = 0;
    waiting_percent = 0;
    gap_word = -1;
    gap_cycles = 0;
    cut_words = CELL_WORDS;
    first_difference[group] = "";
    reset_now();
    first_cell[group] = cell_number;
  endtask

  task automatic end_group();
    int cycles;
    egress_mode = 0;
    insert_percent = 0;
    cycles = 0;
    while ((writing || busy[0] || send_busy || marker_wait != 0 || rsp_valid || cross_valid || cc_valid)
           && cycles < DRAIN_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);
    left_over[group] = expected_write - expected_read;
    group++;
  endtask

  // one claim, then the cycles until the next one
  task automatic claim(input int spacing);
    claim_request <= 1'b1;
    claim_waiting <= 1'b1;
    @(posedge clk);
    claim_request <= 1'b0;
    claim_waiting <= 1'b0;
    for (int cycle = 1; cycle < spacing; cycle++) begin
      if (pick(1, 100) <= waiting_percent) claim_waiting <= 1'b1;
      @(posedge clk);
      claim_waiting <= 1'b0;
    end
  endtask

  // cells reach the fifo at least 53 cycles apart, one per cell read from staging
  localparam int SPACING = CELL_BYTES;

  task automatic run_groups();
    bit gap_in_protocol;
    gap_in_protocol = $test$plusargs("gap_in_protocol");

    start_group("single cells, egress at its fastest", 1'b1, 0);
    for (int entry = 0; entry < 27; entry++) begin
      if (gap_in_protocol) begin
        gap_word = 1;
        gap_cycles = 2;
      end
      claim(pick(80, 120));
    end
    end_group();

    start_group("single cells, egress port down", 1'b1, 3);
    for (int entry = 0; entry < 20; entry++) claim(pick(80, 120));
    end_group();

    start_group("cells 53 to 56 cycles apart, egress at its fastest", 1'b1, 0);
    for (int entry = 0; entry < 80; entry++) claim(SPACING + (entry % 4 == 0 ? 0 : pick(0, 3)));
    end_group();

    start_group("cells 53 to 80 cycles apart, port back-pressure and inserted cells", 1'b1, 1);
    insert_percent = 20;
    waiting_percent = 5;
    for (int entry = 0; entry < 150; entry++) claim(pick(SPACING, 80));
    end_group();

    full_group = group;
    start_group("full fifo, egress stopped and released", 1'b1, 2);
    for (int round = 0; round < 4; round++) begin
      egress_mode = 2;
      for (int entry = 0; entry < 12; entry++) claim(SPACING + pick(0, 2));
      egress_mode = round % 2 == 0 ? 0 : 1;
      for (int entry = 0; entry < 14; entry++) claim(SPACING);
    end
    end_group();

    marker_group = group;
    start_group("blocks with markers", 1'b1, 0);
    marker_percent = 50;
    waiting_percent = 5;
    for (int entry = 0; entry < 60; entry++) claim(pick(SPACING + 20, 120));
    egress_mode = 1;
    insert_percent = 20;
    for (int entry = 0; entry < 60; entry++) claim(pick(SPACING, 70));
    egress_mode = 2;
    for (int entry = 0; entry < 10; entry++) claim(SPACING);
    egress_mode = 0;
    for (int entry = 0; entry < 10; entry++) claim(SPACING);
    end_group();

    reset_group = group;
    start_group("resets in mid-cell", 1'b1, 0);
    for (int entry = 0; entry < 60; entry++) begin
      egress_mode = entry % 3 == 2 ? 1 : 0;
      marker_percent = entry % 2 == 0 ? 0 : 60;
      if (entry % 4 == 3) begin
        claim(SPACING);
        claim(SPACING);
      end
      claim_request <= 1'b1;
      claim_waiting <= 1'b1;
      @(posedge clk);
      claim_request <= 1'b0;
      claim_waiting <= 1'b0;
      repeat (entry % 30 + (entry >= 30 ? pick(30, 60) : 0)) @(posedge clk);
      reset_now();
      claim(pick(SPACING, 80));
    end
    end_group();

    // outside the chip's protocol
    short_gap_group = group;
    start_group("gap of 1 to 3 cycles before one word of the hand-off", 1'b0, 0);
    for (int entry = 0; entry < 52; entry++) begin
      gap_word = entry % 26 + 1;
      gap_cycles = entry / 26 + 1 + (entry % 5 == 4 ? 1 : 0);
      claim(pick(80, 120));
    end
    end_group();

    long_gap_group = group;
    start_group("gap of 40 cycles before one word of the hand-off", 1'b0, 0);
    for (int entry = 0; entry < 26; entry++) begin
      gap_word = entry + 1;
      gap_cycles = 40;
      claim(140);
    end
    end_group();

    start_group("hand-off cut part way, then a reset", 1'b0, 0);
    for (int entry = 0; entry < 26; entry++) begin
      cut_words = entry + 1;
      claim(100);
      reset_now();
    end
    end_group();

    start_group("next claim in the cycle of the last word", 1'b0, 0);
    for (int entry = 0; entry < 20; entry++) claim(CELL_WORDS + 1);
    end_group();

    group_count = group;
  endtask

  // results
  task automatic report();
    int protocol_differing = 0;
    int protocol_cells = 0;
    int outside_differing = 0;
    int edge_total = 0;
    int protocol_groups = 0;
    int first_total = 0;
    int empty_groups = 0;
    string empty_first = "";
    string protocol_first = "";
    string idle_first = "";

    for (int index = 0; index < group_count; index++) begin
      $display("mutant31: %s %s: %0d cells placed, %0d dropped, %0d read, %0d markers placed, %0d read",
               group_protocol[index] ? "protocol" : "outside", group_names[index], claimed[index], dropped[index],
               delivered[index], markers_placed[index], markers_read[index]);
      $display("mutant31:   %0d words written, %0d gaps, %0d cuts, %0d resets while writing, %0d while reading, %0d full cycles",
               words_written[index], gaps[index], cuts[index], resets_writing[index], resets_reading[index],
               full_cycles[index]);
      $display("mutant31:   %0d fetches of a place in hand-off, %0d of them of the word written just before, %0d of word 0; %0d cycles with a place whole early on the mutated copy",
               through_fetches[index], edge_fetches[index], first_word_fetches[index], early_whole[index]);
      $display("mutant31:   %0d cycles with outputs differing%s%s", differing[index],
               differing[index] != 0 ? ", first " : "", first_difference[index]);
      if (index == short_gap_group || index == long_gap_group) begin
        string words;
        int shown_cells;
        words = "";
        shown_cells = 0;
        for (int number = first_cell[index]; number < first_cell[index + 1]; number++) begin
          if (cell_differs[number % MAX_ITEMS]) begin
            shown_cells++;
            words = {words, $sformatf(" %0d", cell_gap[number % MAX_ITEMS])};
          end
        end
        $display("mutant31:   %0d cells read differently, gap before word%s", shown_cells, words);
      end
      if (group_protocol[index]) begin
        protocol_groups++;
        protocol_cells += claimed[index];
        protocol_differing += differing[index];
        edge_total += edge_fetches[index];
        first_total += first_word_fetches[index];
        if (differing[index] != 0 && protocol_first == "")
          protocol_first = $sformatf("%s %s", group_names[index], first_difference[index]);
        if (claimed[index] == 0 || delivered[index] == 0) begin
          empty_groups++;
          if (empty_first == "") empty_first = group_names[index];
        end
        if (early_whole[index] == 0 && idle_first == "") idle_first = group_names[index];
        if (left_over[index] != 0)
          note_plain($sformatf("%s: %0d places never read", group_names[index], left_over[index]));
      end else begin
        outside_differing += differing[index];
      end
    end

    // the drawn edges must really be reached
    if (dropped[full_group] == 0 || full_cycles[full_group] == 0) begin
      empty_groups++;
      if (empty_first == "") empty_first = "full fifo";
    end
    if (markers_read[marker_group] == 0) begin
      empty_groups++;
      if (empty_first == "") empty_first = "markers";
    end
    if (resets_writing[reset_group] == 0 || resets_reading[reset_group] == 0) begin
      empty_groups++;
      if (empty_first == "") empty_first = "resets in mid-cell";
    end

    $display("mutant31: protocol groups, %0d cells, %0d fetches of the word written just before, %0d of word 0 in the cycle after it was written, %0d cycles differing",
             protocol_cells, edge_total, first_total, protocol_differing);
    $display("mutant31: outside the protocol, %0d cycles differing, gaps first %s", outside_differing,
             first_difference[short_gap_group]);

    if (plain_faults != 0) begin
      $display("MUTANT31 FAIL unchanged copy: %s", plain_first);
      $fatal(1);
    end else if (empty_groups != 0 || edge_total == 0 || first_total == 0) begin
      $display("MUTANT31 FAIL edge not reached in %s", empty_first != "" ? empty_first : "the fetches");
      $fatal(1);
    end else if (idle_first != "") begin
      $display("MUTANT31 FAIL mutated line never acted: no place whole early on the mutated copy in %s", idle_first);
      $fatal(1);
    end else if (protocol_differing != 0) begin
      $display("MUTANT31 FAIL mutated copy differs within the protocol: %s", protocol_first);
      $fatal(1);
    end else if (differing[short_gap_group] == 0 || differing[long_gap_group] == 0) begin
      $display("MUTANT31 FAIL mutated line not shown: no output differs with gaps in the hand-off");
      $fatal(1);
    end else begin
      $display("MUTANT31 PASS %0d cells in %0d protocol groups with every output equal in every cycle, %0d fetches at the hand-off edge; gaps in the hand-off show the mutant in %0d cycles",
               protocol_cells, protocol_groups, edge_total, differing[short_gap_group] + differing[long_gap_group]);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    run_groups();
    report();
    $finish;
  end

  // a stuck fifo must not hang the run
  initial begin
    #(400000 * CLK_NS);
    $display("MUTANT31 FAIL time limit reached in group %0d", group);
    $fatal(1);
  end

endmodule
