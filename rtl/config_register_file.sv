module config_register_file (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] address,
  input  logic write,
  input  logic [15:0] write_data,
  output logic [31:0] read_data,
  output logic read_ok,
  output logic write_ok,
  input  logic [1:0] fifo_drop,
  input  logic [1:0] crc_error,
  input  logic [1:0] runt,
  input  logic [1:0] scan_overrun,
  input  logic [1:0] lb_drop,
  input  logic [1:0] cell_in,
  input  logic [1:0] cell_out,
  input  logic rx_reserved_drop,
  input  logic response_drop,
  input  logic add_refused,
  input  logic command_drop,
  input  logic [3:0] port_up,
  input  logic clear_done,
  output logic [1:0] hash_sel,
  output logic [15:0] tick_slots
);

  localparam int COUNTERS = 17;
  localparam logic [31:0] DEVICE_ID = 32'h4f41_4d01;
  localparam logic [15:0] TICK_RESET = 16'd1458;
  localparam logic [15:0] TICK_MIN = 16'(oam_pkg::TICK_MIN_SLOTS);

  logic [1:0] increment [COUNTERS];
  logic [1:0] increment_next [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic [16:0] sum [COUNTERS];
  logic counter_hit;
  logic [4:0] counter_index;
  logic [7:0] status;

  // counter pulses in address order, registered once because they arrive
  // from both ends of the core
  always_comb begin
    increment_next[0] = {1'b0, fifo_drop[0]};
    increment_next[1] = {1'b0, fifo_drop[1]};
    increment_next[2] = {1'b0, response_drop};
    increment_next[3] = {1'b0, add_refused};
    increment_next[4] = {1'b0, scan_overrun[0]};
    increment_next[5] = {1'b0, scan_overrun[1]};
    increment_next[6] = {1'b0, crc_error[0]};
    increment_next[7] = {1'b0, crc_error[1]};
    increment_next[8] = {1'b0, runt[0]};
    increment_next[9] = {1'b0, runt[1]};
    increment_next[10] = {1'b0, rx_reserved_drop};
    increment_next[11] = {1'b0, command_drop};
    increment_next[12] = {1'b0, lb_drop[0]} + {1'b0, lb_drop[1]};
    increment_next[13] = {1'b0, cell_in[0]};
    increment_next[14] = {1'b0, cell_in[1]};
    increment_next[15] = {1'b0, cell_out[0]};
    increment_next[16] = {1'b0, cell_out[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= increment_next[i];
      end
    end
  end

  // counter addresses 0x10 to 0x1c and 0x20 to 0x23
  always_comb begin
    counter_hit = 1'b0;
    counter_index = '0;
    if (address >= 8'h10 && address <= 8'h1c) begin
      counter_hit = 1'b1;
      counter_index = 5'(address - 8'h10);
    end else if (address >= 8'h20 && address <= 8'h23) begin
      counter_hit = 1'b1;
      counter_index = 5'(address - 8'h20 + 8'd13);
    end
  end

  // saturating counters
  // a write clears the counter but keeps a pulse of the same cycle
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      sum[i] = {1'b0, count[i]} + {15'b0, increment[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write && counter_hit && 32'(counter_index) == i) begin
          count[i] <= {14'b0, increment[i]};
        end else if (sum[i][16]) begin
          count[i] <= 16'hffff;
        end else begin
          count[i] <= sum[i][15:0];
        end
      end
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_sel <= '0;
      tick_slots <= TICK_RESET;
    end else if (write) begin
      if (address == 8'h01) begin
        hash_sel <= write_data[1:0];
      end
      if (address == 8'h02) begin
        tick_slots <= (write_data[15:0] < TICK_MIN) ? TICK_MIN : write_data[15:0];
      end
    end
  end

  assign status = {port_up, 3'b000, clear_done};

  // read and write decode
  always_comb begin
    read_data = '0;
    read_ok = 1'b1;
    write_ok = 1'b0;
    if (counter_hit) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (32'(counter_index) == i) begin
          read_data = {16'b0, count[i]};
        end
      end
      write_ok = 1'b1;
    end else begin
      case (address)
        8'h00: begin
          read_data = DEVICE_ID;
        end
        8'h01: begin
          read_data = {30'b0, hash_sel};
          write_ok = 1'b1;
        end
        8'h02: begin
          read_data = {16'b0, tick_slots};
          write_ok = 1'b1;
        end
        8'h03: begin
          read_data = {24'b0, status};
        end
        default: begin
          read_ok = 1'b0;
        end
      endcase
    end
  end

endmodule
