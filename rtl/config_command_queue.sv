module config_command_queue #(
  parameter int COMMAND_BYTES = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [7:0] cfg_byte,
  input  logic [5:0] cfg_index,
  input  logic cfg_valid,
  input  logic cfg_abort,
  input  logic pop,
  output logic [COMMAND_BYTES*8-1:0] head,
  output logic not_empty,
  output logic drop
);

  logic [7:0] assembly [COMMAND_BYTES];
  logic [COMMAND_BYTES*8-1:0] packed_command;
  logic [COMMAND_BYTES*8-1:0] entry [2];
  logic assembling;
  logic complete;
  logic push;
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;

  // assembly of payload bytes 0 to 8
  // a cell is taken only at payload byte 47, so a runt never becomes a
  // command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembling <= 1'b0;
    end else if (cfg_valid && cfg_index == 6'd0) begin
      assembling <= 1'b1;
    end else if (cfg_abort || (cfg_valid && cfg_index == 6'd47)) begin
      assembling <= 1'b0;
    end
  end

  for (genvar i = 0; i < COMMAND_BYTES; i++) begin : g_assembly
    logic byte_clk;
    logic [7:0] byte_q;

    clock_gate byte_gate (
      .clk(clk),
      .enable(cfg_valid && cfg_index == 6'(i)),
      .test_enable(test_mode),
      .gclk(byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_q <= '0;
      end else begin
        byte_q <= cfg_byte;
      end
    end

    assign assembly[i] = byte_q;
    assign packed_command[(COMMAND_BYTES-1-i)*8 +: 8] = assembly[i];
  end

  assign complete = assembling && cfg_valid && cfg_index == 6'd47 && !cfg_abort;
  assign push = complete && (count != 2'd2 || pop);
  assign drop = complete && !push;

  // two waiting commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic entry_clk;
    logic [COMMAND_BYTES*8-1:0] entry_q;

    clock_gate entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 1'(k)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= packed_command;
      end
    end

    assign entry[k] = entry_q;
  end

  assign head = entry[read_pointer];
  assign not_empty = count != 2'd0;

endmodule
