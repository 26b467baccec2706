`timescale 1ns / 1ps

module mutant24_tb;
  import oam_pkg::*;

  localparam real CLK_NS = 8.573;
  localparam int WORDS = 512;
  localparam int USER_OPS = 4000;
  localparam int SHOWN = 8;

  logic clk = 1'b0;
  logic sequencer_rst_n = 1'b0;
  logic engine_rst_n = 1'b0;
  logic mbist_start = 1'b0;
  bit load_after_write;

  // unit inputs, from the driver or from the bank engine
  logic user_phase = 1'b0;
  logic drive_req = 1'b0;
  logic drive_write = 1'b0;
  logic [8:0] drive_addr = '0;
  logic [63:0] drive_wdata = '0;

  logic req;
  logic write;
  logic [8:0] addr;
  logic [63:0] wdata;
  logic [63:0] rdata [2];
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

  // performance bank engine as pm0 has it, whose own macro is a third, unchanged copy
  logic table_clear_start = 1'b0;
  logic clear_hold;
  logic clear_active;
  logic [8:0] clear_address;
  logic clear_done;
  logic [1:0] request = '0;
  logic [1:0][8:0] address = '0;
  logic [1:0] read_op = 2'b01;
  logic [1:0] write_op = 2'b01;
  logic [1:0][63:0] write_data = '0;
  logic [1:0] write_enable = 2'b10;
  logic [1:0] grant;
  logic [1:0] data_valid;
  logic [63:0] read_data;
  logic engine_busy;

  table_clear clear (
    .clk(clk),
    .rst_n(engine_rst_n),
    .clear_start(table_clear_start),
    .banks_busy(engine_busy),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .clear_done(clear_done)
  );

  bank_engine #(.DATA_BITS(64), .REQUESTERS(2)) engine (
    .clk(clk),
    .rst_n(engine_rst_n),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .request(request),
    .address(address),
    .read_op(read_op),
    .write_op(write_op),
    .write_data(write_data),
    .write_enable(write_enable),
    .grant(grant),
    .data_valid(data_valid),
    .read_data(read_data),
    .busy(engine_busy),
    .mbist(mbist),
    .mbist_fail()
  );

  assign req = user_phase ? engine.memory_request : drive_req;
  assign write = user_phase ? engine.memory_write : drive_write;
  assign addr = user_phase ? engine.memory_address : drive_addr;
  assign wdata = user_phase ? engine.memory_write_data : drive_wdata;

  // both copies side by side
  sram_512x64 plain (
    .clk(clk),
    .req(req),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata[0]),
    .mbist(mbist),
    .mbist_fail(mbist_fail[0])
  );

  sram_512x64_mutant24 mutated (
    .clk(clk),
    .req(req),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata[1]),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1])
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  // comparison in every cycle
  // The bank engine loads read data only in the cycle after a read grant (read_stage1), which is
  // the load cycle of its traffic. In unit traffic every cycle after a read is one.
  logic monitor_on = 1'b0;
  logic [63:0] reference [WORDS];
  logic [WORDS-1:0] known = '0;
  logic last_read = 1'b0;
  logic last_write = 1'b0;
  logic [8:0] last_addr = '0;
  logic last_test = 1'b0;
  logic last_done = 1'b0;
  logic expect_valid = 1'b0;
  logic [63:0] expected = '0;

  int cycles = 0;
  int user_cycles = 0;
  int loads = 0;
  int user_loads = 0;
  int checked = 0;
  int unloaded_differ = 0;
  int loaded_differ = 0;
  int user_unloaded_differ = 0;
  int test_unloaded_differ = 0;
  int fail_differ = 0;
  int plain_faults = 0;
  int protocol_faults = 0;
  int test_cycles = 0;
  int fail_raised = 0;
  string loaded_first = "";
  string plain_first = "";
  string unloaded_first = "";

  // cases at the unit's pins
  int idle_after_write = 0;
  int read_after_write_same = 0;
  int read_after_write_other = 0;
  int write_after_read = 0;
  int write_after_write = 0;
  int held_reads = 0;
  int read_after_idle = 0;
  int bist_accesses = 0;
  int user_rmw = 0;
  int user_write_back = 0;
  int user_write_in_load = 0;

  function automatic string stamp();
    return $sformatf("cycle %0d (%s)", cycles, user_phase ? "bank engine traffic" : "unit traffic");
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      logic differ;
      logic load;
      logic reading;
      logic writing;
      cycles++;
      if (user_phase) user_cycles++;
      if (mbist.test) test_cycles++;
      differ = rdata[0] !== rdata[1];
      load = user_phase ? |engine.read_stage1 : last_read || (load_after_write && last_write);
      reading = req && !write && !mbist.test;
      writing = req && write && !mbist.test;

      if (load) begin
        loads++;
        if (user_phase) user_loads++;
        if (differ) begin
          if (loaded_differ < SHOWN)
            $display("mutant24: load cycle differs at %s: %s of %03h, unchanged %h mutated %h", stamp(),
                     last_write ? "write" : "read", last_addr, rdata[0], rdata[1]);
          if (loaded_differ == 0)
            loaded_first = $sformatf("%s, %s of %03h, unchanged %h mutated %h", stamp(),
                                     last_write ? "write" : "read", last_addr, rdata[0], rdata[1]);
          loaded_differ++;
        end
        if (expect_valid) begin
          checked++;
          if (rdata[0] !== expected) begin
            if (plain_faults < SHOWN)
              $display("mutant24: unchanged copy at %s: read of %03h gave %h, %h written", stamp(), last_addr,
                       rdata[0], expected);
            if (plain_faults == 0)
              plain_first = $sformatf("%s, read of %03h gave %h, %h written", stamp(), last_addr, rdata[0],
                                      expected);
            plain_faults++;
          end
        end
      end else if (differ) begin
        if (unloaded_first == "" && !$isunknown(rdata[0]))
          unloaded_first = $sformatf("%s, unchanged %h mutated %h after a %s of %03h", stamp(), rdata[0],
                                     rdata[1], last_write ? "write" : "read or idle cycle", last_addr);
        unloaded_differ++;
        if (user_phase) user_unloaded_differ++;
        if (mbist.test) test_unloaded_differ++;
      end

      if (user_phase && (|engine.read_stage1) && !(last_read && !last_test)) begin
        if (protocol_faults == 0) $display("mutant24: bank engine loads read data at %s without a read before",
                                           stamp());
        protocol_faults++;
      end
      if (mbist_fail[0] !== mbist_fail[1]) fail_differ++;
      if (mbist_fail[0] === 1'b1) fail_raised++;

      if (reading && last_write && addr == last_addr) read_after_write_same++;
      if (reading && last_write && addr != last_addr) read_after_write_other++;
      if (reading && last_read && addr == last_addr) held_reads++;
      if (reading && !last_read && !last_write) read_after_idle++;
      if (writing && last_read) write_after_read++;
      if (writing && last_write) write_after_write++;
      if (!reading && !writing && last_write) idle_after_write++;
      if (plain.bist_men) bist_accesses++;
      if (user_phase) begin
        if (|engine.granted_rmw) user_rmw++;
        if (engine.modify_write && writing) user_write_back++;
        if (|engine.read_stage1 && writing) user_write_in_load++;
      end

      // expectation for the cycle after this edge
      expect_valid = reading && known[addr];
      expected = reference[addr];
      last_read = reading;
      last_write = writing;
      last_addr = addr;
      last_test = mbist.test;

      // march c- leaves every word at zero, and a cut march leaves them unknown
      if (mbist.test) known = '0;
      if (mbist_done && !last_done) begin
        for (int index = 0; index < WORDS; index++) reference[index] = '0;
        known = '1;
      end
      last_done = mbist_done;

      if (writing) begin
        reference[addr] = wdata;
        known[addr] = 1'b1;
      end
    end
  end

  // unit traffic
  task automatic step(input logic request_now, input logic write_now, input int at);
    @(negedge clk);
    drive_req = request_now;
    drive_write = write_now;
    drive_addr = 9'(at);
    drive_wdata = {$urandom, $urandom};
  endtask

  task automatic idle(input int count);
    repeat (count) step(1'b0, $urandom % 2, $urandom % WORDS);
  endtask

  task automatic unit_traffic(input int rounds);
    int first;
    int second;

    // fill, then read back in another order with gaps
    for (int address = 0; address < WORDS; address++) begin
      step(1'b1, 1'b1, address);
      if ($urandom % 4 == 0) idle($urandom % 3 + 1);
    end
    for (int index = 0; index < WORDS; index++) begin
      step(1'b1, 1'b0, (index * 37) % WORDS);
      if ($urandom % 3 == 0) idle($urandom % 4 + 1);
    end

    for (int round = 0; round < rounds; round++) begin
      first = $urandom % WORDS;
      second = (first + 1 + $urandom % (WORDS - 1)) % WORDS;

      // write, idle cycles, then read back
      step(1'b1, 1'b1, first);
      idle(round % 5 + 1);
      step(1'b1, 1'b0, first);

      // read straight after a write to the same word, and to another
      step(1'b1, 1'b1, first);
      step(1'b1, 1'b0, first);
      step(1'b1, 1'b1, second);
      step(1'b1, 1'b0, first);

      // a write in the cycle after a read, as a grant may follow a read grant
      step(1'b1, 1'b0, second);
      step(1'b1, 1'b1, second);
      step(1'b1, 1'b0, second);
      idle(1);

      // a read held over several cycles, then the read-modify-write order
      repeat (round % 4 + 2) step(1'b1, 1'b0, first);
      step(1'b1, 1'b0, second);
      step(1'b0, 1'b0, second);
      step(1'b1, 1'b1, second);
      step(1'b1, 1'b0, second);

      // back-to-back writes, then a write left alone
      for (int count = 0; count < 4; count++) step(1'b1, 1'b1, (first + count) % WORDS);
      for (int count = 0; count < 4; count++) step(1'b1, 1'b0, (first + count) % WORDS);
      step(1'b1, 1'b1, second);
      idle(round % 3 + 1);
    end

    // mixed traffic on a few words
    repeat (rounds * 8) step($urandom % 4 != 0, $urandom % 2, $urandom % 6);
    idle(4);
  endtask

  // memory bist
  always @(negedge clk) begin
    if (!user_phase && mbist_hold && monitor_on) begin
      drive_req = 1'b0;
      drive_write = 1'b0;
    end
  end

  task automatic start_bist();
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (4) @(negedge clk);
    mbist_start = 1'b0;
  endtask

  int bist_runs = 0;
  int bist_cut = 0;

  task automatic bist_run(input bit inject);
    start_bist();
    if (inject) begin
      // one bit of word 5 flips in both copies after march element 1 has written it
      wait (mbist.access);
      repeat (1200) @(posedge clk);
      @(negedge clk);
      plain.macro.i_SRAM_1P_behavioral_bm_bist.memory[5][0] = ~plain.macro.i_SRAM_1P_behavioral_bm_bist.memory[5][0];
      mutated.macro.i_SRAM_1P_behavioral_bm_bist.memory[5][0] = ~mutated.macro.i_SRAM_1P_behavioral_bm_bist.memory[5][0];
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

  // bank engine traffic: requester 0 reads, modifies and writes back as the context unit does,
  // requester 1 reads or writes as the configuration access does
  int granted [2] = '{0, 0};
  int reads_returned = 0;
  int clear_writes = 0;

  task automatic engine_traffic(input int total);
    int gap [2] = '{0, 0};
    int limit = total * 12 + 4000;
    bit clear_asked = 1'b0;

    while (limit > 0) begin
      limit--;

      @(negedge clk);
      table_clear_start = 1'b0;
      if (!clear_asked && granted[0] + granted[1] >= total / 2) begin
        table_clear_start = 1'b1;
        clear_asked = 1'b1;
      end
      for (int source = 0; source < 2; source++) begin
        if (!request[source] && gap[source] == 0 && granted[0] + granted[1] < total) begin
          request[source] = 1'b1;
          address[source] = 9'($urandom % 24);
          write_data[source] = {$urandom, $urandom};
          if (source == 1) begin
            read_op[1] = $urandom % 2;
            write_op[1] = !read_op[1];
          end
        end
      end
      write_enable[0] = $urandom % 4 != 0;

      @(posedge clk);
      for (int source = 0; source < 2; source++) begin
        if (gap[source] > 0) gap[source]--;
        if (request[source] && grant[source]) begin
          request[source] <= 1'b0;
          granted[source]++;
          gap[source] = source == 0 ? $urandom % 9 : $urandom % 3;
        end
      end
      reads_returned += $countones(data_valid);
      if (clear_active) clear_writes++;

      if (granted[0] + granted[1] >= total && request == '0 && !engine_busy && !clear_hold) break;
    end

    @(negedge clk);
    request = '0;
    table_clear_start = 1'b0;
  endtask

  // sequence
  initial begin
    load_after_write = $test$plusargs("load_after_write");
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

    // the bank engine drives both copies from here on
    @(negedge clk);
    engine_rst_n = 1'b1;
    user_phase = 1'b1;
    engine_traffic(USER_OPS);
    repeat (8) @(negedge clk);
    monitor_on = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    string missing;

    $display("mutant24: %0d cycles compared, %0d with bank engine traffic, %0d in memory test", cycles, user_cycles,
             test_cycles);
    $display("mutant24: unit traffic, writes then idle %0d, read after write same word %0d other word %0d, write after read %0d, write after write %0d, held reads %0d, reads after an idle cycle %0d",
             idle_after_write, read_after_write_same, read_after_write_other, write_after_read, write_after_write,
             held_reads, read_after_idle);
    $display("mutant24: memory bist, %0d runs to the end and %0d cut by reset, %0d collar accesses, mbist_fail raised in %0d cycles",
             bist_runs, bist_cut, bist_accesses, fail_raised);
    $display("mutant24: bank engine traffic, %0d and %0d grants, %0d read-modify-writes with %0d write-backs, %0d reads returned, %0d writes in a load cycle, %0d table clear writes",
             granted[0], granted[1], user_rmw, user_write_back, reads_returned, user_write_in_load, clear_writes);
    $display("mutant24: rdata differs in %0d of %0d cycles without a load (%0d with bank engine traffic, %0d in memory test), first known at %s",
             unloaded_differ, cycles - loads, user_unloaded_differ, test_unloaded_differ, unloaded_first);
    $display("mutant24: rdata differs in %0d of %0d load cycles (%0d with bank engine traffic), mbist_fail in %0d cycles",
             loaded_differ, loads, user_loads, fail_differ);
    $display("mutant24: unchanged copy, %0d load cycles checked against the written word, %0d faults", checked,
             plain_faults);

    missing = "";
    if (idle_after_write == 0) missing = {missing, " writes then idle"};
    if (read_after_write_same == 0 || read_after_write_other == 0) missing = {missing, " read after write"};
    if (write_after_read == 0 || write_after_write == 0) missing = {missing, " back-to-back"};
    if (held_reads == 0) missing = {missing, " held reads"};
    if (bist_runs == 0 || bist_cut == 0 || bist_accesses == 0 || fail_raised == 0) missing = {missing, " memory bist"};
    if (user_loads == 0 || user_rmw == 0 || user_write_back == 0 || user_write_in_load == 0 || clear_writes != WORDS
        || granted[1] == 0) missing = {missing, " bank engine traffic"};
    if (checked == 0) missing = {missing, " checked loads"};

    if (plain_faults != 0) begin
      $display("MUTANT24 FAIL unchanged copy: %s", plain_first);
      $fatal(1);
    end else if (protocol_faults != 0) begin
      $display("MUTANT24 FAIL bank engine loads read data without its own read in %0d cycles", protocol_faults);
      $fatal(1);
    end else if (missing != "") begin
      $display("MUTANT24 FAIL case not reached:%s", missing);
      $fatal(1);
    end else if (loaded_differ != 0 || fail_differ != 0) begin
      $display("MUTANT24 FAIL mutated copy differs in %0d load cycles and mbist_fail in %0d cycles, first at %s",
               loaded_differ, fail_differ, loaded_first);
      $fatal(1);
    end else if (unloaded_differ == 0) begin
      $display("MUTANT24 FAIL mutant not shown: rdata equal in all %0d cycles", cycles);
      $fatal(1);
    end else begin
      $display("MUTANT24 PASS rdata differs in %0d cycles without a load and in none of %0d load cycles, mbist_fail equal",
               unloaded_differ, loads);
    end
  endtask

  initial begin
    #(120000 * CLK_NS);
    $display("MUTANT24 FAIL time limit reached after %0d cycles, %0d reads returned by the bank engine", cycles,
             reads_returned);
    $fatal(1);
  end

endmodule
