`timescale 1ns / 1ps

module mutant21_tb;
  import oam_pkg::*;

  localparam real CLK_NS = 8.573;
  localparam real PORT_NS = 25.72;
  localparam int MAX_CELLS = 1024;
  localparam int MAX_TIMES = MAX_CELLS * 64;
  localparam int GROUP_CELLS = 64;
  localparam int SHOWN = 24;

  logic clk = 1'b0;
  logic port_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] port_data = '0;
  logic port_soc = 1'b0;
  logic port_valid = 1'b0;

  // both copies side by side
  logic [7:0] out_byte [2];
  logic out_soc [2];
  logic out_valid [2];
  stage_position_t out_position [2];
  logic port_up [2];
  logic handoff_start [2];
  stage_position_t handoff_position [2];
  logic handoff_valid [2];
  logic [4:0] handoff_word [2];
  logic [15:0] handoff_data [2];

  port_ingress plain (
    .port_clk(port_clk),
    .port_data(port_data),
    .port_soc(port_soc),
    .port_valid(port_valid),
    .clk(clk),
    .root_clk(clk),
    .core_rst_n(rst_n),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .hold(1'b0),
    .ready(),
    .pending(),
    .out_byte(out_byte[0]),
    .out_soc(out_soc[0]),
    .out_valid(out_valid[0]),
    .out_position(out_position[0]),
    .port_up(port_up[0]),
    .handoff_start(handoff_start[0]),
    .handoff_position(handoff_position[0]),
    .handoff_valid(handoff_valid[0]),
    .handoff_word(handoff_word[0]),
    .handoff_data(handoff_data[0])
  );

  port_ingress_mutant21 mutated (
    .port_clk(port_clk),
    .port_data(port_data),
    .port_soc(port_soc),
    .port_valid(port_valid),
    .clk(clk),
    .root_clk(clk),
    .core_rst_n(rst_n),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .hold(1'b0),
    .ready(),
    .pending(),
    .out_byte(out_byte[1]),
    .out_soc(out_soc[1]),
    .out_valid(out_valid[1]),
    .out_position(out_position[1]),
    .port_up(port_up[1]),
    .handoff_start(handoff_start[1]),
    .handoff_position(handoff_position[1]),
    .handoff_valid(handoff_valid[1]),
    .handoff_word(handoff_word[1]),
    .handoff_data(handoff_data[1])
  );

  ingress_collector #(.MAX_CELLS(MAX_CELLS)) plain_side (
    .clk(clk),
    .out_byte(out_byte[0]),
    .out_soc(out_soc[0]),
    .out_valid(out_valid[0]),
    .out_position(out_position[0]),
    .handoff_start(handoff_start[0]),
    .handoff_position(handoff_position[0]),
    .handoff_valid(handoff_valid[0]),
    .handoff_word(handoff_word[0]),
    .handoff_data(handoff_data[0])
  );

  ingress_collector #(.MAX_CELLS(MAX_CELLS)) mutated_side (
    .clk(clk),
    .out_byte(out_byte[1]),
    .out_soc(out_soc[1]),
    .out_valid(out_valid[1]),
    .out_position(out_position[1]),
    .handoff_start(handoff_start[1]),
    .handoff_position(handoff_position[1]),
    .handoff_valid(handoff_valid[1]),
    .handoff_word(handoff_word[1]),
    .handoff_data(handoff_data[1])
  );

  // clocks
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PORT_NS / 5.0);
    forever #(PORT_NS / 2.0) port_clk = ~port_clk;
  end

  // byte times at the port, even on the rising edge
  logic [9:0] times [MAX_TIMES];
  int time_count = 0;

  // non-idle cells as sent, bytes numbered from 0
  logic [7:0] sent [MAX_CELLS][CELL_BYTES];
  int sent_group [MAX_CELLS];
  int sent_count = 0;
  int idle_count = 0;
  string group_names [16];
  int group_count = 0;

  task automatic put(input logic valid, input logic soc, input logic [7:0] data);
    times[time_count] = {valid, soc, data};
    time_count++;
  endtask

  // an empty byte time so that the next byte falls on the given edge
  task automatic align(input bit falling);
    if ((time_count % 2) != int'(falling)) put(1'b0, 1'b0, 8'h00);
  endtask

  // one cell with an empty byte time before byte number gap (1 to 53, 0 for none)
  task automatic send_cell(input logic [31:0] header, input int gap, input bit idle);
    logic [7:0] bytes [CELL_BYTES];
    for (int index = 0; index < 4; index++) bytes[index] = header[31 - 8 * index -: 8];
    bytes[4] = 8'h55 ^ header[7:0];
    for (int index = 5; index < CELL_BYTES; index++) begin
      bytes[index] = idle ? 8'h6a : 8'(sent_count * 29 + index * 7 + 3);
    end
    for (int index = 0; index < CELL_BYTES; index++) begin
      if (gap == index + 1) put(1'b0, 1'b0, 8'h00);
      put(1'b1, index == 0, bytes[index]);
    end
    if (idle) begin
      idle_count++;
    end else begin
      for (int index = 0; index < CELL_BYTES; index++) sent[sent_count][index] = bytes[index];
      sent_group[sent_count] = group_count;
      sent_count++;
    end
  endtask

  // an oam cell on vpi 0, vci 1 to 15, whose first three bytes are zero
  function automatic logic [31:0] zero_header(input int number);
    logic [3:0] vci;
    vci = 4'(number % 15 + 1);
    return {24'h000000, vci, 4'h0};
  endfunction

  task automatic start_group(input string name, input int falling);
    group_names[group_count] = name;
    if (falling >= 0) align(falling[0]);
  endtask

  task automatic end_group();
    group_count++;
  endtask

  task automatic build_stimulus();
    start_group("ordinary cells", 0);
    for (int entry = 0; entry < 40; entry++) send_cell({8'h01, 8'(entry + 2), 8'h34, 8'h50}, 0, 1'b0);
    end_group();

    for (int gap = 2; gap <= 5; gap++) begin
      for (int falling = 1; falling >= 0; falling--) begin
        start_group($sformatf("zero header, gap before byte %0d, byte 1 on the %s edge", gap,
                              falling ? "falling" : "rising"), falling);
        for (int entry = 0; entry < GROUP_CELLS; entry++) send_cell(zero_header(entry), gap, 1'b0);
        end_group();
      end
    end

    start_group("zero header, no gap", 0);
    for (int entry = 0; entry < GROUP_CELLS; entry++) send_cell(zero_header(entry), 0, 1'b0);
    end_group();

    start_group("zero header, gap before byte 2, between idle cells with a gap before byte 4", 1);
    for (int entry = 0; entry < GROUP_CELLS; entry++) begin
      send_cell(zero_header(entry), 2, 1'b0);
      send_cell(32'h00000001, 4, 1'b1);
    end
    end_group();

    start_group("ordinary cells, gap before byte 2", 1);
    for (int entry = 0; entry < GROUP_CELLS; entry++) send_cell({8'h02, 8'(entry), 8'h00, 8'h30}, 2, 1'b0);
    end_group();

    if (time_count % 2 != 0) put(1'b0, 1'b0, 8'h00);
  endtask

  // port driver, data changes half way between edges
  initial begin
    build_stimulus();
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait (port_up[0] && port_up[1]);
    repeat (20) @(posedge clk);

    for (int index = 0; index < time_count; index += 2) begin
      @(negedge port_clk);
      #(PORT_NS / 4.0);
      {port_valid, port_soc, port_data} = times[index];
      @(posedge port_clk);
      #(PORT_NS / 4.0);
      {port_valid, port_soc, port_data} = times[index + 1];
    end
    @(negedge port_clk);
    #(PORT_NS / 4.0);
    {port_valid, port_soc, port_data} = '0;

    #(4000.0);
    check();
    $finish;
  end

  // results
  int plain_faults = 0;
  int mutated_bytes = 0;
  int mutated_cells = 0;
  int mutated_soc = 0;
  string plain_first = "";
  string mutated_first = "";
  int shown = 0;

  function automatic int write_slot(input stage_position_t position, input int number);
    return (int'(position.slot) + (int'(position.lane) + number) / 2) % STAGE_PAIRS;
  endfunction

  task automatic note_plain(input string text);
    if (plain_faults == 0) plain_first = text;
    if (plain_faults < SHOWN) $display("mutant21: unchanged copy: %s", text);
    plain_faults++;
  endtask

  task automatic check();
    int expected_bytes;
    string text;

    // unchanged copy, reader stream and fifo cells against the bytes sent
    expected_bytes = sent_count * CELL_BYTES;
    if (plain_side.stream_count != expected_bytes)
      note_plain($sformatf("reader handed on %0d bytes, %0d sent in cells", plain_side.stream_count,
                           expected_bytes));
    if (plain_side.cell_count != sent_count)
      note_plain($sformatf("%0d cells left towards the fifo, %0d non-idle cells sent", plain_side.cell_count,
                           sent_count));
    if (plain_side.runts != 0) note_plain($sformatf("%0d cells cut short", plain_side.runts));
    for (int index = 0; index < expected_bytes && index < plain_side.stream_count; index++) begin
      int entry = index / CELL_BYTES;
      int number = index % CELL_BYTES;
      logic [8:0] expected = {number == 0, sent[entry][number]};
      if (plain_side.stream[index] !== expected)
        note_plain($sformatf("reader, cell %0d byte %0d expected %h seen %h, soc %b seen %b, write slot %0d", entry,
                             number + 1, expected[7:0], plain_side.stream[index][7:0], expected[8],
                             plain_side.stream[index][8], plain_side.stream_position[index].slot));
    end
    for (int entry = 0; entry < sent_count && entry < plain_side.cell_count; entry++) begin
      for (int number = 0; number < CELL_BYTES; number++) begin
        if (plain_side.cells[entry][number] !== sent[entry][number])
          note_plain($sformatf("fifo, cell %0d byte %0d expected %h seen %h, write slot %0d", entry, number + 1,
                               sent[entry][number], plain_side.cells[entry][number],
                               write_slot(plain_side.cell_position[entry], number)));
      end
    end

    // mutated copy against the unchanged one, byte for byte
    for (int index = 0; index < plain_side.stream_count; index++) begin
      int entry = index / CELL_BYTES;
      int number = index % CELL_BYTES;
      if (index >= mutated_side.stream_count) begin
        text = $sformatf("reader stopped after %0d bytes", mutated_side.stream_count);
        if (mutated_bytes == 0) mutated_first = text;
        mutated_bytes++;
        break;
      end
      if (mutated_side.stream[index] !== plain_side.stream[index]) begin
        if (mutated_side.stream[index][8] !== plain_side.stream[index][8]) mutated_soc++;
        text = $sformatf("cell %0d (%s) byte %0d expected %h seen %h, soc %b seen %b, write slot %0d",
                         entry, group_names[sent_group[entry]], number + 1, plain_side.stream[index][7:0],
                         mutated_side.stream[index][7:0], plain_side.stream[index][8],
                         mutated_side.stream[index][8], mutated_side.stream_position[index].slot);
        if (mutated_bytes == 0) mutated_first = text;
        if (shown < SHOWN) $display("mutant21: mutated copy, reader: %s", text);
        shown++;
        mutated_bytes++;
      end
    end

    // fifo cells of the mutated copy, matched in order against those sent
    begin
      int sent_index = 0;
      int intact = 0;
      for (int entry = 0; entry < mutated_side.cell_count; entry++) begin
        for (int search = sent_index; search < sent_count; search++) begin
          bit same = 1'b1;
          for (int number = 0; number < CELL_BYTES; number++)
            if (mutated_side.cells[entry][number] !== sent[search][number]) same = 1'b0;
          if (same) begin
            intact++;
            sent_index = search + 1;
            break;
          end
        end
      end
      mutated_cells = sent_count - intact;
      $display("mutant21: mutated copy, %0d cells towards the fifo, %0d intact, %0d of %0d sent cells lost or changed",
               mutated_side.cell_count, intact, mutated_cells, sent_count);
    end

    $display("mutant21: %0d non-idle and %0d idle cells sent in %0d byte times", sent_count, idle_count, time_count);
    $display("mutant21: unchanged copy, %0d bytes read, %0d cells towards the fifo, %0d faults",
             plain_side.stream_count, plain_side.cell_count, plain_faults);
    $display("mutant21: mutated copy, %0d bytes read, %0d differ (%0d in soc)", mutated_side.stream_count,
             mutated_bytes, mutated_soc);

    if (plain_faults != 0) begin
      $display("MUTANT21 FAIL unchanged copy corrupts cells: %s", plain_first);
      $fatal(1);
    end else if (mutated_bytes == 0 && mutated_cells == 0) begin
      $display("MUTANT21 FAIL mutant not shown: the mutated copy handed on all %0d cells unchanged", sent_count);
      $fatal(1);
    end else begin
      $display("MUTANT21 PASS %0d cells intact on the unchanged copy; mutated copy loses or changes %0d, first at %s",
               sent_count, mutated_cells, mutated_first);
    end
  endtask

  // a stuck port must not hang the run
  initial begin
    #(MAX_TIMES * PORT_NS);
    $display("MUTANT21 FAIL time limit reached after %0d cells on the unchanged copy", plain_side.cell_count);
    $fatal(1);
  end

endmodule
