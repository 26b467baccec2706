`timescale 1ns / 1ps

module mutant23_tb;
  import oam_pkg::*;
  import direction_pkg::*;

  localparam real CLK_NS = 8.573;
  localparam int WORDS = 256;
  localparam int USER_CELLS = 160;
  localparam int SHOWN = 8;

  logic clk = 1'b0;
  logic sequencer_rst_n = 1'b0;
  logic fifo_rst_n = 1'b0;
  logic mbist_start = 1'b0;
  bit read_in_test;

  // unit inputs, from the driver or from the receive fifo
  logic user_phase = 1'b0;
  logic drive_write = 1'b0;
  logic [7:0] drive_write_addr = '0;
  logic [15:0] drive_wdata = '0;
  logic drive_read = 1'b0;
  logic [7:0] drive_read_addr = '0;

  logic write;
  logic [7:0] write_addr;
  logic [15:0] wdata;
  logic read;
  logic [7:0] read_addr;
  logic [15:0] rdata [2];
  logic mbist_fail [2];

  // memory bist as the chip runs it
  mbist_bus_t mbist;
  logic running;
  logic mbist_hold;
  logic clear_start;
  logic mbist_done;
  logic sequencer_fail;

  mbist_sequencer sequencer (
    .clk(clk),
    .run_clk(clk),
    .rst_n(sequencer_rst_n),
    .mbist_start_sync(mbist_start),
    .running(running),
    .engines_idle(1'b1),
    .mbist_hold(mbist_hold),
    .mbist(mbist),
    .collar_fail({9'b0, mbist_fail[0]}),
    .clear_start(clear_start),
    .clear_done(1'b1),
    .mbist_done(mbist_done),
    .mbist_fail(sequencer_fail)
  );

  // receive fifo, whose own macro is a third, unchanged copy
  logic claim_request = 1'b0;
  logic claim_ok;
  logic write_valid = 1'b0;
  logic [WORD_BITS-1:0] write_word = '0;
  logic [15:0] write_data = '0;
  logic marker_request = 1'b0;
  marker_t marker = '0;
  logic marker_ok;
  logic marker_busy;
  logic [3:0] cells;
  logic [3:0] free_slots;
  logic user_ready;
  logic user_start = 1'b0;
  logic [7:0] user_byte;
  logic user_byte_valid;
  logic user_byte_take = 1'b0;
  logic user_first_take = 1'b0;
  logic fpm_valid;
  build_req_t fpm_request;
  logic fpm_take = 1'b0;
  logic fifo_busy;

  user_fifo #(.DIR(1'b0)) fifo (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .claim_request(claim_request),
    .claim_waiting(claim_request),
    .claim_ok(claim_ok),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_data(write_data),
    .marker_request(marker_request),
    .marker(marker),
    .marker_ok(marker_ok),
    .marker_busy(marker_busy),
    .cells(cells),
    .free_slots(free_slots),
    .user_ready(user_ready),
    .user_start(user_start),
    .user_byte(user_byte),
    .user_byte_valid(user_byte_valid),
    .user_byte_take(user_byte_take),
    .user_first_take(user_first_take),
    .fpm_valid(fpm_valid),
    .fpm_request(fpm_request),
    .fpm_take(fpm_take),
    .busy(fifo_busy),
    .mbist(mbist),
    .mbist_fail()
  );

  assign write = user_phase ? fifo.memory_write : drive_write;
  assign write_addr = user_phase ? fifo.memory_write_address : drive_write_addr;
  assign wdata = user_phase ? fifo.memory_write_data : drive_wdata;
  assign read = user_phase ? fifo.fetch : drive_read;
  assign read_addr = user_phase ? fifo.memory_read_address : drive_read_addr;

  // both copies side by side
  sram_256x16 plain (
    .clk(clk),
    .write(write),
    .write_addr(write_addr),
    .wdata(wdata),
    .read(read),
    .read_addr(read_addr),
    .rdata(rdata[0]),
    .mbist(mbist),
    .mbist_fail(mbist_fail[0])
  );

  sram_256x16_mutant23 mutated (
    .clk(clk),
    .write(write),
    .write_addr(write_addr),
    .wdata(wdata),
    .read(read),
    .read_addr(read_addr),
    .rdata(rdata[1]),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1])
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  // comparison in every cycle
  // The fifo loads read data only in the cycle after its own read (read_pending). That cycle is a
  // load cycle and every other one is not.
  logic monitor_on = 1'b0;
  logic [15:0] reference [WORDS];
  logic [WORDS-1:0] known = '0;
  logic last_read = 1'b0;
  logic [7:0] last_read_addr = '0;
  logic last_write = 1'b0;
  logic [7:0] last_write_addr = '0;
  logic last_test = 1'b0;
  logic last_done = 1'b0;
  logic expect_valid = 1'b0;
  logic [15:0] expected = '0;

  int cycles = 0;
  int user_cycles = 0;
  int loads = 0;
  int user_loads = 0;
  int checked = 0;
  int unloaded_differ = 0;
  int loaded_differ = 0;
  int user_unloaded_differ = 0;
  int fail_differ = 0;
  int plain_faults = 0;
  int protocol_faults = 0;
  int test_cycles = 0;
  int test_loads = 0;
  int test_unloaded_differ = 0;
  int plain_same_word = 0;
  int mutated_same_word = 0;
  int fail_raised = 0;
  string loaded_first = "";
  string plain_first = "";
  string unloaded_first = "";

  // cases at the unit's pins
  int idle_after_write = 0;
  int read_after_write_same = 0;
  int read_after_write_other = 0;
  int read_with_write_same = 0;
  int read_with_write_other = 0;
  int held_reads = 0;
  int read_after_idle = 0;
  int bist_accesses = 0;

  function automatic string stamp();
    return $sformatf("cycle %0d (%s)", cycles, user_phase ? "fifo traffic" : "unit traffic");
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      logic differ;
      cycles++;
      if (user_phase) user_cycles++;
      if (mbist.test) test_cycles++;
      differ = rdata[0] !== rdata[1];

      if (last_read) begin
        loads++;
        if (user_phase) user_loads++;
        if (last_test) test_loads++;
        if (differ) begin
          if (loaded_differ < SHOWN)
            $display("mutant23: load cycle differs at %s: read of %02h, unchanged %h mutated %h%s", stamp(),
                     last_read_addr, rdata[0], rdata[1], last_test ? ", read during memory test" : "");
          if (loaded_differ == 0)
            loaded_first = $sformatf("%s, read of %02h, unchanged %h mutated %h", stamp(), last_read_addr,
                                     rdata[0], rdata[1]);
          loaded_differ++;
        end
        if (expect_valid) begin
          checked++;
          if (rdata[0] !== expected) begin
            if (plain_faults < SHOWN)
              $display("mutant23: unchanged copy at %s: read of %02h gave %h, %h written", stamp(),
                       last_read_addr, rdata[0], expected);
            if (plain_faults == 0)
              plain_first = $sformatf("%s, read of %02h gave %h, %h written", stamp(), last_read_addr,
                                      rdata[0], expected);
            plain_faults++;
          end
        end
      end else if (differ) begin
        if (unloaded_first == "" && !$isunknown(rdata[0]))
          unloaded_first = $sformatf("%s, unchanged %h mutated %h at read address %02h", stamp(), rdata[0],
                                     rdata[1], read_addr);
        unloaded_differ++;
        if (user_phase) user_unloaded_differ++;
        if (mbist.test) test_unloaded_differ++;
      end

      if (user_phase && fifo.read_pending !== last_read) begin
        if (protocol_faults == 0) $display("mutant23: fifo read_pending %b at %s, read %b in the cycle before",
                                           fifo.read_pending, stamp(), last_read);
        protocol_faults++;
      end
      if (mbist_fail[0] !== mbist_fail[1]) fail_differ++;
      if (mbist_fail[0] === 1'b1) fail_raised++;

      if (!mbist.test) begin
        if (read && write && read_addr == write_addr) read_with_write_same++;
        if (read && write && read_addr != write_addr) read_with_write_other++;
        if (read && last_write && read_addr == last_write_addr) read_after_write_same++;
        if (read && last_write && read_addr != last_write_addr) read_after_write_other++;
        if (read && last_read && read_addr == last_read_addr) held_reads++;
        if (read && !last_read && !last_write) read_after_idle++;
        if (!read && !write && last_write) idle_after_write++;
      end
      if (plain.bist_men) bist_accesses++;
      if (user_phase && write && read_addr == write_addr) begin
        if (read) plain_same_word++;
        mutated_same_word++;
      end

      // expectation for the cycle after this edge
      expect_valid = read && !mbist.test && known[read_addr];
      expected = reference[read_addr];
      last_read = read;
      last_read_addr = read_addr;
      last_write = write && !mbist.test;
      last_write_addr = write_addr;
      last_test = mbist.test;

      // march c- leaves every word at zero, and a cut march leaves them unknown
      if (mbist.test) known = '0;
      if (mbist_done && !last_done) begin
        for (int index = 0; index < WORDS; index++) reference[index] = '0;
        known = '1;
      end
      last_done = mbist_done;

      if (write && !mbist.test) begin
        reference[write_addr] = wdata;
        known[write_addr] = 1'b1;
      end
    end
  end

  // unit traffic
  task automatic step(input logic write_now, input int write_at, input logic read_now, input int read_at);
    @(negedge clk);
    drive_write = write_now;
    drive_write_addr = 8'(write_at);
    drive_wdata = 16'($urandom);
    drive_read = read_now;
    drive_read_addr = 8'(read_at);
  endtask

  task automatic idle(input int count);
    repeat (count) step(1'b0, $urandom % WORDS, 1'b0, $urandom % WORDS);
  endtask

  task automatic unit_traffic(input int rounds);
    int first;
    int second;

    // fill, then read back in another order with gaps
    for (int address = 0; address < WORDS; address++) begin
      step(1'b1, address, 1'b0, $urandom % WORDS);
      if ($urandom % 4 == 0) idle($urandom % 3 + 1);
    end
    for (int index = 0; index < WORDS; index++) begin
      step(1'b0, $urandom % WORDS, 1'b1, (index * 37) % WORDS);
      if ($urandom % 3 == 0) idle($urandom % 4 + 1);
    end

    for (int round = 0; round < rounds; round++) begin
      first = $urandom % WORDS;
      second = (first + 1 + $urandom % (WORDS - 1)) % WORDS;

      // write, idle cycles, then read back
      step(1'b1, first, 1'b0, second);
      idle(round % 5 + 1);
      step(1'b0, second, 1'b1, first);

      // read straight after a write to the same word, and to another
      step(1'b1, first, 1'b0, second);
      step(1'b0, second, 1'b1, first);
      step(1'b1, second, 1'b0, first);
      step(1'b0, first, 1'b1, first);

      // read and write in one cycle
      step(1'b1, first, 1'b1, first);
      step(1'b1, second, 1'b1, first);
      step(1'b0, first, 1'b1, second);
      idle(1);

      // a read held over several cycles while its word is rewritten
      step(1'b0, first, 1'b1, first);
      step(1'b0, first, 1'b1, first);
      step(1'b1, first, 1'b1, first);
      repeat (round % 4 + 1) step(1'b0, second, 1'b1, first);

      // back-to-back writes and reads, then a write left alone
      for (int count = 0; count < 4; count++) begin
        step(1'b1, (first + count) % WORDS, 1'b0, second);
        step(1'b0, second, 1'b1, (first + count) % WORDS);
      end
      step(1'b1, second, 1'b0, first);
      idle(round % 3 + 1);
    end

    // mixed traffic on a few words
    repeat (rounds * 8) begin
      step($urandom % 2, $urandom % 6, $urandom % 2, $urandom % 6);
    end
    idle(4);
  endtask

  // memory bist, and functional reads during the test if asked for
  task automatic start_bist();
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (4) @(negedge clk);
    mbist_start = 1'b0;
  endtask

  always @(negedge clk) begin
    if (!user_phase && mbist_hold && monitor_on) begin
      drive_write = 1'b0;
      drive_read = read_in_test;
      drive_read_addr = 8'($urandom);
    end
  end

  int bist_runs = 0;
  int bist_cut = 0;

  task automatic bist_run(input bit inject);
    start_bist();
    if (inject) begin
      // one bit of word 5 flips in both copies after march element 1 has written it
      wait (mbist.access);
      repeat (1000) @(posedge clk);
      @(negedge clk);
      plain.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][0] = ~plain.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][0];
      mutated.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][0] = ~mutated.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][0];
    end
    wait (mbist_hold);
    wait (!mbist_hold);
    wait (mbist_done);
    bist_runs++;
  endtask

  task automatic bist_cut_by_reset(input int cycles_in);
    start_bist();
    wait (mbist.access);
    repeat (cycles_in) @(posedge clk);
    @(negedge clk);
    sequencer_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    sequencer_rst_n = 1'b1;
    bist_cut++;
    repeat (24) @(negedge clk);
  endtask

  // receive fifo traffic
  int cells_claimed = 0;
  int cells_read = 0;
  int markers_sent = 0;
  int markers_read = 0;

  task automatic fifo_traffic(input int total);
    int word = -1;
    int delay = 0;
    int gap = 0;
    int block_left = 1 + $urandom % 4;
    bit marker_due = 1'b0;
    bit in_cell = 1'b0;
    int bytes = 0;
    int stall_mode = 0;
    int limit = total * 200 + 2000;

    while (limit > 0) begin
      limit--;

      // inputs for this cycle
      @(negedge clk);
      write_valid = word >= 0 && delay == 0;
      write_word = WORD_BITS'(word < 0 ? 0 : word);
      write_data = 16'($urandom);
      if (!claim_request)
        claim_request = cells_claimed < total && !marker_due && gap == 0
                        && (word < 0 || (write_valid && word == CELL_WORDS - 1));
      if (!marker_request && marker_due) begin
        marker_request = 1'b1;
        marker = {$urandom, $urandom, $urandom};
      end
      if (!in_cell) begin
        user_byte_take = 1'b0;
        user_start = user_ready && ($urandom % 4 != 0);
        user_first_take = user_start && user_byte_valid && (stall_mode == 0 || $urandom % 3 != 0);
      end else begin
        user_start = 1'b0;
        user_first_take = 1'b0;
        user_byte_take = user_byte_valid && (stall_mode == 0 || $urandom % 3 != 0);
      end
      fpm_take = fpm_valid && ($urandom % 2 == 0);

      // what the fifo took at the edge
      @(posedge clk);
      if (gap > 0) gap--;
      if (write_valid) begin
        word = word == CELL_WORDS - 1 ? -1 : word + 1;
      end else if (word >= 0 && delay > 0) begin
        delay--;
      end
      if (claim_request && claim_ok) begin
        claim_request <= 1'b0;
        cells_claimed++;
        word = 0;
        delay = $urandom % 2;
        gap = $urandom % 4;
        block_left--;
        if (block_left == 0) begin
          marker_due = 1'b1;
          block_left = 1 + $urandom % 4;
        end
      end
      if (marker_request && marker_ok) begin
        marker_request <= 1'b0;
        marker_due = 1'b0;
        markers_sent++;
      end
      if (user_start) begin
        in_cell = 1'b1;
        bytes = int'(user_first_take);
        stall_mode = $urandom % 2;
      end else if (in_cell && user_byte_take) begin
        bytes++;
      end
      if (in_cell && bytes == CELL_BYTES) begin
        in_cell = 1'b0;
        cells_read++;
      end
      if (fpm_take && fpm_valid) markers_read++;

      if (cells_claimed == total && word < 0 && !marker_due && !claim_request && !marker_request
          && !in_cell && !fifo_busy && cells_read == total && markers_read == markers_sent) break;
    end

    @(negedge clk);
    write_valid = 1'b0;
    user_start = 1'b0;
    user_first_take = 1'b0;
    user_byte_take = 1'b0;
    fpm_take = 1'b0;
  endtask

  // sequence
  initial begin
    read_in_test = $test$plusargs("read_in_test");
    repeat (8) @(negedge clk);
    sequencer_rst_n = 1'b1;
    repeat (24) @(negedge clk);
    monitor_on = 1'b1;

    unit_traffic(160);
    bist_run(1'b0);
    unit_traffic(40);
    bist_cut_by_reset(700);
    unit_traffic(40);
    bist_run(1'b1);
    unit_traffic(20);

    // the fifo drives both copies from here on
    @(negedge clk);
    fifo_rst_n = 1'b1;
    user_phase = 1'b1;
    fifo_traffic(USER_CELLS);
    repeat (8) @(negedge clk);
    monitor_on = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    string missing;

    $display("mutant23: %0d cycles compared, %0d with fifo traffic, %0d in memory test", cycles, user_cycles,
             test_cycles);
    $display("mutant23: unit traffic, writes then idle %0d, read after write same word %0d other word %0d, read and write in one cycle same word %0d other word %0d, held reads %0d, reads after an idle cycle %0d",
             idle_after_write, read_after_write_same, read_after_write_other, read_with_write_same,
             read_with_write_other, held_reads, read_after_idle);
    $display("mutant23: memory bist, %0d runs to the end and %0d cut by reset, %0d collar accesses, mbist_fail raised in %0d cycles",
             bist_runs, bist_cut, bist_accesses, fail_raised);
    $display("mutant23: fifo traffic, %0d cells handed off and %0d read out, %0d markers sent and %0d read",
             cells_claimed, cells_read, markers_sent, markers_read);
    $display("mutant23: rdata differs in %0d of %0d cycles without a load (%0d with fifo traffic, %0d in memory test), first known at %s",
             unloaded_differ, cycles - loads, user_unloaded_differ, test_unloaded_differ, unloaded_first);
    $display("mutant23: fifo traffic, port b at the word that port a writes in %0d cycles on the unchanged copy and %0d on the mutated one",
             plain_same_word, mutated_same_word);
    $display("mutant23: rdata differs in %0d of %0d load cycles (%0d with fifo traffic, %0d after a read in memory test), mbist_fail in %0d cycles",
             loaded_differ, loads, user_loads, test_loads, fail_differ);
    $display("mutant23: unchanged copy, %0d load cycles checked against the written word, %0d faults", checked,
             plain_faults);

    missing = "";
    if (idle_after_write == 0) missing = {missing, " writes then idle"};
    if (read_after_write_same == 0 || read_after_write_other == 0) missing = {missing, " read after write"};
    if (read_with_write_same == 0 || read_with_write_other == 0) missing = {missing, " read with write"};
    if (held_reads == 0) missing = {missing, " held reads"};
    if (bist_runs == 0 || bist_cut == 0 || bist_accesses == 0 || fail_raised == 0) missing = {missing, " memory bist"};
    if (user_loads == 0 || cells_read != USER_CELLS || markers_read == 0 || markers_read != markers_sent)
      missing = {missing, " fifo traffic"};
    if (checked == 0) missing = {missing, " checked loads"};

    if (plain_faults != 0) begin
      $display("MUTANT23 FAIL unchanged copy: %s", plain_first);
      $fatal(1);
    end else if (protocol_faults != 0) begin
      $display("MUTANT23 FAIL fifo loads read data outside the cycle after its read in %0d cycles", protocol_faults);
      $fatal(1);
    end else if (missing != "") begin
      $display("MUTANT23 FAIL case not reached:%s", missing);
      $fatal(1);
    end else if (loaded_differ != 0 || fail_differ != 0) begin
      $display("MUTANT23 FAIL mutated copy differs in %0d load cycles and mbist_fail in %0d cycles, first at %s",
               loaded_differ, fail_differ, loaded_first);
      $fatal(1);
    end else if (unloaded_differ == 0) begin
      $display("MUTANT23 FAIL mutant not shown: rdata equal in all %0d cycles", cycles);
      $fatal(1);
    end else begin
      $display("MUTANT23 PASS rdata differs in %0d cycles without a load and in none of %0d load cycles, mbist_fail equal",
               unloaded_differ, loads);
    end
  endtask

  initial begin
    #(120000 * CLK_NS);
    $display("MUTANT23 FAIL time limit reached after %0d cycles, %0d cells read from the fifo", cycles, cells_read);
    $fatal(1);
  end

endmodule
