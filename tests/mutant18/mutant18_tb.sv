`timescale 1ns / 1ps

module mutant18_tb;
  import oam_pkg::*;

  localparam real CLK_NS = 8.573;
  localparam int MARCH_ACCESSES = 5120;
  localparam int RANDOM_EVENTS = 160;
  localparam int WAIT_LIMIT = 12000;
  localparam int SHOWN = 16;

  // sequencer states
  localparam int SETTLE = 0;
  localparam int CLEAR = 1;
  localparam int IDLE = 2;
  localparam int HOLD = 3;
  localparam int TEST_ON = 4;
  localparam int ENABLE_ON = 5;
  localparam int MARCH = 6;
  localparam int DRAIN = 7;
  localparam int ENABLE_OFF = 8;
  localparam int TEST_OFF = 9;
  localparam int STATES = 10;

  string state_names [STATES] = '{"SETTLE", "CLEAR", "IDLE", "HOLD", "TEST_ON", "ENABLE_ON", "MARCH", "DRAIN",
                                  "ENABLE_OFF", "TEST_OFF"};

  logic clk = 1'b0;
  logic rst_pin = 1'b0;
  logic test_mode = 1'b0;
  logic start_pin = 1'b0;
  logic engines_idle = 1'b1;
  logic [9:0] collar_fail = '0;
  int clear_length = 520;

  // chip reset and start paths, shared
  logic core_rst_n;
  logic start_sync;

  reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_pin),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  sync_bit #(
    .STAGES(2)
  ) start_synchronizer (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(start_pin),
    .q(start_sync)
  );

  // both copies side by side, each with its own clock gate, hold and clear
  logic run_clk [2];
  logic running [2];
  logic mbist_hold [2];
  mbist_bus_t mbist [2];
  logic clear_start [2];
  logic clear_done [2];
  logic mbist_done [2];
  logic mbist_fail [2];
  logic hold_rst_n [2];
  logic func_rst_n [2];
  int clear_left [2];

  mbist_sequencer plain (
    .clk(clk),
    .run_clk(run_clk[0]),
    .rst_n(core_rst_n),
    .mbist_start_sync(start_sync),
    .running(running[0]),
    .engines_idle(engines_idle),
    .mbist_hold(mbist_hold[0]),
    .mbist(mbist[0]),
    .collar_fail(collar_fail),
    .clear_start(clear_start[0]),
    .clear_done(clear_done[0]),
    .mbist_done(mbist_done[0]),
    .mbist_fail(mbist_fail[0])
  );

  mbist_sequencer_mutant18 mutated (
    .clk(clk),
    .run_clk(run_clk[1]),
    .rst_n(core_rst_n),
    .mbist_start_sync(start_sync),
    .running(running[1]),
    .engines_idle(engines_idle),
    .mbist_hold(mbist_hold[1]),
    .mbist(mbist[1]),
    .collar_fail(collar_fail),
    .clear_start(clear_start[1]),
    .clear_done(clear_done[1]),
    .mbist_done(mbist_done[1]),
    .mbist_fail(mbist_fail[1])
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    clock_gate run_gate (
      .clk(clk),
      .enable(running[side] || !core_rst_n),
      .test_enable(test_mode),
      .gclk(run_clk[side])
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        hold_rst_n[side] <= 1'b0;
      end else begin
        hold_rst_n[side] <= !mbist_hold[side];
      end
    end

    reset_mux func_reset_mux (
      .functional_rst_n(hold_rst_n[side]),
      .test_rst_n(core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(func_rst_n[side])
    );

    // table clear, clear_length cycles after its start
    always_ff @(posedge clk or negedge func_rst_n[side]) begin
      if (!func_rst_n[side]) begin
        clear_done[side] <= 1'b0;
        clear_left[side] <= -1;
      end else if (clear_start[side]) begin
        clear_done[side] <= 1'b0;
        clear_left[side] <= clear_length;
      end else if (clear_left[side] > 0) begin
        clear_left[side] <= clear_left[side] - 1;
      end else if (clear_left[side] == 0) begin
        clear_done[side] <= 1'b1;
        clear_left[side] <= -1;
      end
    end
  end

  always #(CLK_NS / 2.0) clk = ~clk;

  // every output of both copies, twice a cycle
  localparam int OUTPUT_BITS = 5 + $bits(mbist_bus_t);

  function automatic logic [OUTPUT_BITS-1:0] outputs(input int side);
    return {running[side], mbist_hold[side], clear_start[side], mbist_done[side], mbist_fail[side], mbist[side]};
  endfunction

  function automatic string differing(input logic [OUTPUT_BITS-1:0] first, input logic [OUTPUT_BITS-1:0] second);
    mbist_bus_t bus_first;
    mbist_bus_t bus_second;
    string text = "";
    bus_first = first[$bits(mbist_bus_t)-1:0];
    bus_second = second[$bits(mbist_bus_t)-1:0];
    if (first[OUTPUT_BITS-1] !== second[OUTPUT_BITS-1]) text = {text, " running"};
    if (first[OUTPUT_BITS-2] !== second[OUTPUT_BITS-2]) text = {text, " mbist_hold"};
    if (first[OUTPUT_BITS-3] !== second[OUTPUT_BITS-3]) text = {text, " clear_start"};
    if (first[OUTPUT_BITS-4] !== second[OUTPUT_BITS-4]) text = {text, " mbist_done"};
    if (first[OUTPUT_BITS-5] !== second[OUTPUT_BITS-5]) text = {text, " mbist_fail"};
    if (bus_first.test !== bus_second.test) text = {text, " mbist.test"};
    if (bus_first.bist_en !== bus_second.bist_en) text = {text, " mbist.bist_en"};
    if (bus_first.access !== bus_second.access) text = {text, " mbist.access"};
    if (bus_first.write !== bus_second.write) text = {text, " mbist.write"};
    if (bus_first.addr !== bus_second.addr)
      text = {text, $sformatf(" mbist.addr (%0d against %0d)", bus_first.addr, bus_second.addr)};
    if (bus_first.invert !== bus_second.invert) text = {text, " mbist.invert"};
    if (bus_first.compare !== bus_second.compare) text = {text, " mbist.compare"};
    return text;
  endfunction

  longint cycle = 0;
  longint compared = 0;
  longint compared_in_march = 0;
  int differences = 0;
  string difference_first = "";

  task automatic compare_outputs(input string edge_name);
    logic [OUTPUT_BITS-1:0] first;
    logic [OUTPUT_BITS-1:0] second;
    string text;
    first = outputs(0);
    second = outputs(1);
    compared++;
    if (int'(plain.state) == MARCH) compared_in_march++;
    if (first !== second) begin
      text = $sformatf("cycle %0d %s, unchanged copy in %s, element %0d, next address %0d:%s", cycle, edge_name,
                       state_names[int'(plain.state)], plain.element, plain.address, differing(first, second));
      if (differences == 0) difference_first = text;
      if (differences < SHOWN) $display("mutant18: outputs differ at %s", text);
      differences++;
    end
  endtask

  always @(posedge clk) cycle++;

  always @(negedge clk) compare_outputs("mid-cycle");

  always @(posedge clk) begin
    #(1.0);
    compare_outputs("after the edge");
  end

  // expectations of the unchanged copy
  int plain_faults = 0;
  string plain_first = "";

  task automatic note_plain(input string text);
    if (plain_faults == 0) plain_first = text;
    if (plain_faults < SHOWN) $display("mutant18: unchanged copy: %s", text);
    plain_faults++;
  endtask

  // write, address, invert and compare of march c- access number index
  function automatic logic [11:0] expected_access(input int index);
    int element;
    int offset;
    int address;
    logic phase;
    if (index < 512) return {1'b1, 9'(index), 1'b0, 1'b0};
    if (index >= 4608) return {1'b0, 9'(index - 4608), 1'b0, 1'b1};
    element = 1 + (index - 512) / 1024;
    offset = (index - 512) % 1024;
    address = element >= 3 ? 511 - offset / 2 : offset / 2;
    phase = offset[0];
    return {phase, 9'(address), (element == 1 || element == 3) ? phase : !phase, !phase};
  endfunction

  // where the next march start comes from
  localparam int FROM_NONE = 0;
  localparam int FROM_POWER_UP = 1;
  localparam int FROM_COMPLETE = 2;
  localparam int FROM_RESET = 3;

  int origin = FROM_POWER_UP;
  int origin_state = 0;
  int origin_element = 0;
  bit origin_test_path = 1'b0;

  int starts = 0;
  int starts_after_power_up = 0;
  int starts_after_complete = 0;
  int starts_after_reset [2][STATES];
  int starts_after_march_cut [6];
  int mutated_starts = 0;
  int mutated_nonzero_starts = 0;
  int march_start_address [$];

  int access_index = 0;
  bit in_march = 1'b0;
  bit march_cut = 1'b0;
  int complete_marches = 0;
  int cut_marches = 0;
  bit fail_injected = 1'b0;
  int done_checked = 0;
  int fail_runs = 0;

  int edges_taken [STATES];
  int edges_ignored [STATES];
  int resets = 0;
  int test_path_resets = 0;
  int held_start_resets = 0;
  int test_mode_pulses_in_march = 0;
  int engines_busy_in_hold = 0;
  string stimulus_fault = "";

  bit powered = 1'b0;

  always @(negedge core_rst_n) begin
    if (powered) begin
      resets++;
      if (test_mode) test_path_resets++;
      origin = FROM_RESET;
      origin_state = int'(plain.state);
      origin_element = int'(plain.element);
      origin_test_path = test_mode;
      if (in_march) march_cut = 1'b1;
    end
  end

  always @(posedge run_clk[0]) begin
    if (core_rst_n && int'(plain.state) == ENABLE_ON && plain.guard_done) begin
      starts++;
      fail_injected = 1'b0;
      case (origin)
        FROM_POWER_UP: starts_after_power_up++;
        FROM_COMPLETE: starts_after_complete++;
        FROM_RESET: begin
          starts_after_reset[origin_test_path][origin_state]++;
          if (origin_state == MARCH && origin_element < 6) starts_after_march_cut[origin_element]++;
        end
        default: note_plain($sformatf("march start at cycle %0d without a reset or a run before it", cycle));
      endcase
      origin = FROM_NONE;
    end
  end

  always @(posedge run_clk[1]) begin
    if (core_rst_n && int'(mutated.state) == ENABLE_ON && mutated.guard_done) begin
      mutated_starts++;
      march_start_address.push_back(int'(mutated.address));
      if (mutated.address != 9'd0) mutated_nonzero_starts++;
    end
  end

  // march c- from address 0 on the unchanged copy
  always @(negedge clk) begin
    if (mbist[0].access === 1'b1) begin
      logic [11:0] seen;
      logic [11:0] expected;
      if (!in_march) begin
        in_march = 1'b1;
        march_cut = 1'b0;
        access_index = 0;
      end
      seen = {mbist[0].write, mbist[0].addr, mbist[0].invert, mbist[0].compare};
      expected = access_index < MARCH_ACCESSES ? expected_access(access_index) : 'x;
      if (seen !== expected || mbist[0].test !== 1'b1 || mbist[0].bist_en !== 1'b1)
        note_plain($sformatf("march access %0d at cycle %0d: write, address, invert, compare %b %0d %b %b, expected %b %0d %b %b",
                             access_index, cycle, seen[11], seen[10:2], seen[1], seen[0], expected[11],
                             expected[10:2], expected[1], expected[0]));
      access_index++;
    end else if (in_march) begin
      in_march = 1'b0;
      if (march_cut) begin
        cut_marches++;
      end else if (access_index == MARCH_ACCESSES) begin
        complete_marches++;
        origin = FROM_COMPLETE;
      end else begin
        note_plain($sformatf("march of %0d accesses ended at cycle %0d without a reset", access_index, cycle));
      end
    end
    if (int'(plain.state) == MARCH && collar_fail != '0) fail_injected = 1'b1;
  end

  // result flags of a whole run
  always @(posedge mbist_done[0]) begin
    done_checked++;
    if (fail_injected) fail_runs++;
    if (origin != FROM_COMPLETE) note_plain($sformatf("mbist_done rose at cycle %0d without a complete march", cycle));
    if (mbist_fail[0] !== fail_injected)
      note_plain($sformatf("mbist_fail %b at the end of the run at cycle %0d, %0s fail injected", mbist_fail[0], cycle,
                           fail_injected ? "a" : "no"));
  end

  // start edges as the unchanged copy sees them, before the edge
  always @(posedge clk) begin
    if (core_rst_n && start_sync && !plain.start_previous) begin
      if (plain.armed && !plain.mbist_hold && !plain.after_run) edges_taken[int'(plain.state)]++;
      else edges_ignored[int'(plain.state)]++;
    end
  end

  // stimulus
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #(2.0);
  endtask

  function automatic real anywhere();
    return real'($urandom_range(100, 6400)) / 1000.0;
  endfunction

  function automatic bit at_state(input int state, input bit after_run);
    if (int'(plain.state) != state) return 1'b0;
    if (state == SETTLE || state == CLEAR) return plain.after_run == after_run;
    if (state == IDLE && after_run) return mbist_done[0] === 1'b1;
    return 1'b1;
  endfunction

  function automatic bit at_access(input int element, input int address, input bit phase);
    return int'(plain.state) == MARCH && plain.element == 3'(element) && plain.address == 9'(address)
           && plain.phase == phase;
  endfunction

  // low for two cycles after, so that a following pulse is a new edge
  task automatic start_pulse(input int width);
    start_pin = 1'b1;
    step(width);
    start_pin = 1'b0;
    step(2);
  endtask

  // wait for a state, or for a march access when element is not negative,
  // starting a run whenever the sequencer idles on the way
  task automatic run_to(input int state, input bit after_run, input int element = -1, input int address = 0,
                        input bit phase = 1'b0);
    int waited = 0;
    forever begin
      if (element < 0 ? at_state(state, after_run) : at_access(element, address, phase)) break;
      if (waited >= WAIT_LIMIT) begin
        if (stimulus_fault == "")
          stimulus_fault = element < 0 ? $sformatf("state %s not reached at cycle %0d", state_names[state], cycle) :
                           $sformatf("element %0d address %0d not reached at cycle %0d", element, address, cycle);
        break;
      end
      if (int'(plain.state) == IDLE && !plain.start_pending) begin
        start_pulse($urandom_range(1, 6));
        for (int count = 0; count < 16 && int'(plain.state) == IDLE; count++) step(1);
        waited += 16;
      end else begin
        step(1);
        waited++;
      end
    end
  endtask

  // rst_n low at any point of the present cycle, released in the functional
  // or the test-mode path
  task automatic chip_reset(input int length, input bit test_path);
    test_mode = test_path;
    #(anywhere());
    rst_pin = 1'b0;
    repeat (length) @(posedge clk);
    #(anywhere());
    rst_pin = 1'b1;
    step(4);
    test_mode = 1'b0;
  endtask

  task automatic complete_run(input bit inject);
    clear_length = $urandom_range(8, 600);
    run_to(MARCH, 1'b0);
    if (inject) begin
      step($urandom_range(1, 5000));
      collar_fail = 10'(1 << $urandom_range(0, 9));
      step(1);
      collar_fail = '0;
    end
    run_to(IDLE, 1'b1);
    step(4);
  endtask

  task automatic directed();
    // power-up, then whole runs back to back
    step(20);
    rst_pin = 1'b1;
    powered = 1'b1;
    run_to(IDLE, 1'b0);
    step(10);
    complete_run(1'b0);
    complete_run(1'b1);
    complete_run(1'b0);

    // start edge in the clear that follows a reset
    chip_reset(16, 1'b0);
    run_to(CLEAR, 1'b0);
    step(3);
    start_pulse(2);
    run_to(MARCH, 1'b0);

    // reset in each state of a run
    for (int state = HOLD; state <= TEST_OFF; state++) begin
      for (int test_path = 0; test_path < 2; test_path++) begin
        if (state == HOLD) engines_idle = 1'b0;
        run_to(state, 1'b0);
        step($urandom_range(0, 5));
        if (state == HOLD) begin
          engines_busy_in_hold++;
          step($urandom_range(0, 150));
        end
        if (state == MARCH) step($urandom_range(0, 5000));
        chip_reset($urandom_range(16, 40), test_path[0]);
        engines_idle = 1'b1;
        run_to(MARCH, 1'b0);
      end
    end

    // reset in the settle, clear and idle after a run
    for (int state = SETTLE; state <= IDLE; state++) begin
      for (int test_path = 0; test_path < 2; test_path++) begin
        clear_length = $urandom_range(16, 600);
        run_to(state, 1'b1);
        step($urandom_range(0, 5));
        chip_reset($urandom_range(16, 40), test_path[0]);
        if (state == CLEAR) begin
          run_to(CLEAR, 1'b0);
          start_pulse(1);
        end
        run_to(MARCH, 1'b0);
      end
    end

    // march cut at the first and last addresses of every element
    for (int element = 0; element < 6; element++) begin
      int addresses [6] = '{0, 1, 2, 255, 510, 511};
      for (int index = 0; index < 6; index++) begin
        for (int phase = 0; phase < 2; phase++) begin
          if (phase == 1 && (element == 0 || element == 5)) continue;
          run_to(MARCH, 1'b0, element, addresses[index], phase[0]);
          chip_reset($urandom_range(16, 24), (element + index + phase) % 3 == 0);
          run_to(MARCH, 1'b0);
        end
      end
    end

    // test mode taken and left in mid-march, without a reset
    for (int pulse = 0; pulse < 6; pulse++) begin
      step($urandom_range(1, 900));
      if (int'(plain.state) == MARCH) test_mode_pulses_in_march++;
      test_mode = 1'b1;
      step($urandom_range(1, 30));
      test_mode = 1'b0;
    end
    complete_run(1'b0);

    // test mode in idle, then a start
    test_mode = 1'b1;
    step(20);
    test_mode = 1'b0;
    complete_run(1'b0);

    // start held high through a reset counts no edge
    start_pin = 1'b1;
    chip_reset(16, 1'b0);
    step(800);
    held_start_resets++;
    if (plain.start_pending !== 1'b0 || int'(plain.state) != IDLE)
      note_plain($sformatf("start held through a reset began a run, state %s", state_names[int'(plain.state)]));
    start_pin = 1'b0;
    step(5);
    complete_run(1'b0);

    // one start edge in each state of a run and of the settle and clear after it
    for (int state = HOLD; state <= TEST_OFF; state++) begin
      run_to(state, 1'b0);
      start_pulse(1);
    end
    run_to(SETTLE, 1'b1);
    start_pulse(1);
    run_to(CLEAR, 1'b1);
    start_pulse(1);

    // start edges at random points of a run
    run_to(IDLE, 1'b0);
    start_pulse(2);
    for (int pulse = 0; pulse < 40; pulse++) begin
      step($urandom_range(2, 300));
      start_pulse($urandom_range(1, 4));
    end
    run_to(IDLE, 1'b0);
    step(4);
  endtask

  // random mix of starts, resets, test mode, busy engines and failures
  task automatic random_events();
    for (int event_number = 0; event_number < RANDOM_EVENTS; event_number++) begin
      case ($urandom_range(0, 9))
        0, 1: start_pulse($urandom_range(1, 12));
        2, 3: step($urandom_range(1, 1500));
        4, 5: chip_reset($urandom_range(16, 48), $urandom_range(0, 3) == 0);
        6: begin
          if (int'(plain.state) == MARCH) test_mode_pulses_in_march++;
          test_mode = 1'b1;
          step($urandom_range(1, 30));
          test_mode = 1'b0;
        end
        7: begin
          engines_idle = 1'b0;
          step($urandom_range(1, 200));
          engines_idle = 1'b1;
        end
        8: begin
          if (int'(plain.state) == MARCH) begin
            collar_fail = 10'($urandom_range(1, 1023));
            step($urandom_range(1, 3));
            collar_fail = '0;
          end
        end
        default: clear_length = $urandom_range(4, 600);
      endcase
    end
    run_to(IDLE, 1'b0);
    step(20);
  endtask

  function automatic string count_list(input int counts [STATES]);
    string text = "";
    for (int state = 0; state < STATES; state++) text = {text, $sformatf(" %s %0d", state_names[state], counts[state])};
    return text;
  endfunction

  task automatic report();
    string missing = "";
    int nonzero_first = -1;

    $display("mutant18: %0d cycles, outputs compared %0d times (%0d in the march), %0d resets (%0d through test mode)",
             cycle, compared, compared_in_march, resets, test_path_resets);
    $display("mutant18: %0d march starts, %0d marches complete, %0d cut by a reset, %0d run results checked (%0d with a failure)",
             starts, complete_marches, cut_marches, done_checked, fail_runs);
    $display("mutant18: march starts after power-up %0d, after a complete march %0d", starts_after_power_up,
             starts_after_complete);
    $display("mutant18: march starts after a functional reset in:%s", count_list(starts_after_reset[0]));
    $display("mutant18: march starts after a test-mode reset in:%s", count_list(starts_after_reset[1]));
    $display("mutant18: march starts after a reset in the march, by element: %0d %0d %0d %0d %0d %0d",
             starts_after_march_cut[0], starts_after_march_cut[1], starts_after_march_cut[2],
             starts_after_march_cut[3], starts_after_march_cut[4], starts_after_march_cut[5]);
    $display("mutant18: start edges taken in:%s", count_list(edges_taken));
    $display("mutant18: start edges ignored in:%s", count_list(edges_ignored));
    $display("mutant18: %0d test mode pulses in the march, %0d holds with busy engines, %0d resets with start held high",
             test_mode_pulses_in_march, engines_busy_in_hold, held_start_resets);
    foreach (march_start_address[index]) if (march_start_address[index] != 0 && nonzero_first < 0)
      nonzero_first = march_start_address[index];
    $display("mutant18: mutated copy, %0d march starts, %0d with the march address not zero%s", mutated_starts,
             mutated_nonzero_starts, nonzero_first < 0 ? "" : $sformatf(" (first %0d)", nonzero_first));
    $display("mutant18: unchanged copy, %0d faults; outputs differ %0d times", plain_faults, differences);

    if (starts_after_power_up == 0) missing = {missing, " power-up"};
    if (starts_after_complete == 0) missing = {missing, " complete march"};
    for (int state = 0; state < STATES; state++) begin
      if (starts_after_reset[0][state] == 0) missing = {missing, " functional reset in ", state_names[state]};
      if (starts_after_reset[1][state] == 0) missing = {missing, " test-mode reset in ", state_names[state]};
    end
    for (int element = 0; element < 6; element++)
      if (starts_after_march_cut[element] == 0) missing = {missing, $sformatf(" reset in march element %0d", element)};
    if (edges_taken[CLEAR] == 0) missing = {missing, " start edge in CLEAR"};
    if (edges_taken[IDLE] == 0) missing = {missing, " start edge in IDLE"};
    for (int state = SETTLE; state < STATES; state++)
      if (state != IDLE && edges_ignored[state] == 0) missing = {missing, " start edge ignored in ", state_names[state]};
    if (test_mode_pulses_in_march == 0) missing = {missing, " test mode in the march"};
    if (engines_busy_in_hold == 0) missing = {missing, " busy engines in HOLD"};
    if (done_checked == 0 || fail_runs == 0) missing = {missing, " run result with and without failure"};

    if (stimulus_fault != "") begin
      $display("MUTANT18 FAIL stimulus stopped: %s", stimulus_fault);
      $fatal(1);
    end else if (plain_faults != 0) begin
      $display("MUTANT18 FAIL unchanged copy: %s", plain_first);
      $fatal(1);
    end else if (differences != 0) begin
      $display("MUTANT18 FAIL mutated copy differs %0d times, first at %s", differences, difference_first);
      $fatal(1);
    end else if (missing != "") begin
      $display("MUTANT18 FAIL cases not reached:%s", missing);
      $fatal(1);
    end else begin
      $display("MUTANT18 PASS outputs agree in %0d cycles over %0d march starts (%0d after a reset in the march), every march from address 0",
               cycle, starts, starts_after_march_cut.sum());
    end
  endtask

  initial begin
    directed();
    random_events();
    report();
    $finish;
  end

  // a stuck sequence must not hang the run
  initial begin
    #(2000000 * CLK_NS);
    $display("MUTANT18 FAIL time limit reached at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
