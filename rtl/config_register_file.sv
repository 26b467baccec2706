module config_register_file (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [7:0] address,
  input  logic write,
  input  logic [15:0] write_data,
  output logic [31:0] read_data,
  output logic read_ok,
  output logic write_ok,
  output logic counts_pending,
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
  localparam int PULSES = 18;
  localparam logic [31:0] DEVICE_ID = 32'h4f41_4d05;
  localparam logic [15:0] TICK_RESET = 16'd1458;
  localparam logic [15:0] TICK_MIN = 16'(oam_pkg::TICK_MIN_SLOTS);

  logic [PULSES-1:0] pulse;
  logic [1:0] increment [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic [16:0] sum [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic counter_hit;
  logic [4:0] counter_index;
  logic settings_clk;
  logic [7:0] status;

  // counter pulses
  // The pulses arrive from both ends of the core, so they are registered
  // once on the ungated clock, and the register opens the handler's clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse <= '0;
    end else begin
      pulse <= {lb_drop[1], cell_out, cell_in, lb_drop[0], command_drop, rx_reserved_drop, runt, crc_error,
                scan_overrun, add_refused, response_drop, fifo_drop};
    end
  end

  assign counts_pending = |pulse;

  // increments in address order
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      increment[i] = {1'b0, pulse[i]};
    end
    increment[12] = {1'b0, pulse[12]} + {1'b0, pulse[17]};
    for (int i = 13; i < COUNTERS; i++) begin
      increment[i] = {1'b0, pulse[i]};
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
  // A write clears the counter but keeps a pulse of the same cycle. The
  // counter and settings gates also open in reset, so that a simulation that
  // starts with reset low still loads the reset values.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [15:0] count_q;

    assign clear[i] = write && counter_hit && counter_index == 5'(i);
    assign sum[i] = {1'b0, count[i]} + {15'b0, increment[i]};

    clock_gate counter_gate (
      .clk(gated_clk),
      .enable(clear[i] || increment[i] != 2'd0 || !rst_n),
      .test_enable(test_mode),
      .gclk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear[i]) begin
        count_q <= {14'b0, increment[i]};
      end else if (sum[i][16]) begin
        count_q <= 16'hffff;
      end else begin
        count_q <= sum[i][15:0];
      end
    end

    assign count[i] = count_q;
  end

  // settings
  clock_gate settings_gate (
    .clk(gated_clk),
    .enable(write && (address == 8'h01 || address == 8'h02) || !rst_n),
    .test_enable(test_mode),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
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
