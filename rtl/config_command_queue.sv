module config_command_queue #(
  parameter int COMMAND_BYTES = 9
) (
  input  logic clk,
  input  logic rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COMMAND_BYTES; i++) begin
        assembly[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COMMAND_BYTES; i++) begin
        if (cfg_valid && 32'(cfg_index) == i) begin
          assembly[i] <= cfg_byte;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COMMAND_BYTES; i++) begin
      packed_command[(COMMAND_BYTES-1-i)*8 +: 8] = assembly[i];
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (push) begin
      entry[write_pointer] <= packed_command;
    end
  end

  assign head = entry[read_pointer];
  assign not_empty = count != 2'd0;

endmodule
