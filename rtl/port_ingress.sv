module port_ingress (
  input  logic port_clk,
  input  logic [7:0] port_data,
  input  logic port_soc,
  input  logic port_valid,
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  output logic ready,
  output logic [7:0] out_byte,
  output logic out_soc,
  output logic out_valid,
  output logic port_up
);

  import oam_pkg::*;

  localparam int PAIRS = STAGE_BYTES / 2;
  localparam int SLOT_BITS = $clog2(PAIRS);
  localparam int WINDOW_BITS = $clog2(STAGE_BYTES);
  localparam int WINDOW_START = 2 ** (WINDOW_BITS - 1) - PAIRS;
  localparam int WINDOW_END = WINDOW_START + STAGE_BYTES - 1;

  typedef struct packed {
    logic open;
    logic [5:0] index;
    logic zero;
  } cell_state_t;

  logic port_rst_n;
  logic released;
  logic reader_rst_n;

  logic rise_valid;
  logic rise_soc;
  logic [7:0] rise_data;
  logic fall_valid;
  logic fall_soc;
  logic [7:0] fall_data;

  cell_state_t cell_state;
  cell_state_t middle_state;
  logic keep_first;
  logic keep_second;
  logic write;
  logic two;
  logic [8:0] first_entry;

  logic [SLOT_BITS-1:0] write_slot;
  logic [WINDOW_BITS-1:0] write_window;
  logic [WINDOW_BITS-1:0] write_gray;
  logic [WINDOW_BITS-1:0] write_gray_sync;

  logic [9:0] first_lane [PAIRS];
  logic [8:0] second_lane [PAIRS];

  logic [SLOT_BITS-1:0] read_slot;
  logic [WINDOW_BITS-1:0] read_window;
  logic [WINDOW_BITS-1:0] read_gray;
  logic read_half;
  logic available;
  logic [9:0] read_first;
  logic [8:0] read_second;

  // pointer code, zero at reset
  function automatic logic [WINDOW_BITS-1:0] to_gray(input logic [WINDOW_BITS-1:0] value);
    logic [WINDOW_BITS-1:0] start;
    start = WINDOW_BITS'(WINDOW_START);
    return (value ^ (value >> 1)) ^ (start ^ (start >> 1));
  endfunction

  // cell tracking for one captured byte
  // Bytes outside a cell are not staged, nor the payload of an idle cell
  // once its header has shown VPI 0 and VCI 0.
  function automatic cell_state_t track(
    input cell_state_t state,
    input logic valid,
    input logic soc,
    input logic [7:0] data
  );
    cell_state_t next;
    next = state;
    if (valid && soc) begin
      next.open = 1'b1;
      next.index = 6'd1;
      next.zero = data == 8'h00;
    end else if (valid && state.open) begin
      if (state.index == 6'd1 || state.index == 6'd2) begin
        next.zero = state.zero && data == 8'h00;
      end else if (state.index == 6'd3) begin
        next.zero = state.zero && data[7:4] == 4'h0;
      end
      next.open = state.index != 6'(CELL_BYTES - 1);
      next.index = state.index + 6'd1;
    end
    return next;
  endfunction

  function automatic logic staged(
    input cell_state_t state,
    input logic valid,
    input logic soc
  );
    return valid && (soc || (state.open && !(state.zero && state.index >= 6'd4)));
  endfunction

  // port domain reset
  reset_sync port_reset (
    .clk(port_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // ddr capture next to the pads
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rise_valid <= 1'b0;
    end else begin
      rise_valid <= port_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    rise_soc <= port_soc;
    rise_data <= port_data;
  end

  always_ff @(negedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fall_valid <= 1'b0;
    end else begin
      fall_valid <= port_valid;
    end
  end

  always_ff @(negedge port_clk) begin
    fall_soc <= port_soc;
    fall_data <= port_data;
  end

  // byte pair selection
  assign middle_state = track(cell_state, rise_valid, rise_soc, rise_data);
  assign keep_first = staged(cell_state, rise_valid, rise_soc);
  assign keep_second = staged(middle_state, fall_valid, fall_soc);
  assign write = keep_first || keep_second;
  assign two = keep_first && keep_second;
  assign first_entry = keep_first ? {rise_soc, rise_data} : {fall_soc, fall_data};

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cell_state <= '0;
    end else begin
      cell_state <= track(middle_state, fall_valid, fall_soc, fall_data);
    end
  end

  // write pointer
  // The pair count runs through a window of the reflected Gray code that
  // is centred on its midpoint, so the wrap also changes one bit only.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_slot <= '0;
      write_window <= WINDOW_BITS'(WINDOW_START);
      write_gray <= '0;
    end else if (write) begin
      write_slot <= (write_slot == SLOT_BITS'(PAIRS - 1)) ? '0 : write_slot + 1'b1;
      if (write_window == WINDOW_BITS'(WINDOW_END)) begin
        write_window <= WINDOW_BITS'(WINDOW_START);
        write_gray <= to_gray(WINDOW_BITS'(WINDOW_START));
      end else begin
        write_window <= write_window + 1'b1;
        write_gray <= to_gray(write_window + 1'b1);
      end
    end
  end

  // staging, one clock gate per byte lane
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic first_clk;
    logic second_clk;
    logic [9:0] first_entry_q;
    logic [8:0] second_entry_q;

    clock_gate first_gate (
      .clk(port_clk),
      .enable(write && write_slot == SLOT_BITS'(i)),
      .test_enable(test_mode),
      .gclk(first_clk)
    );

    clock_gate second_gate (
      .clk(port_clk),
      .enable(two && write_slot == SLOT_BITS'(i)),
      .test_enable(test_mode),
      .gclk(second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_entry_q <= {two, first_entry};
    end

    always_ff @(posedge second_clk) begin
      second_entry_q <= {fall_soc, fall_data};
    end

    assign first_lane[i] = first_entry_q;
    assign second_lane[i] = second_entry_q;
  end

  // reset handshake
  // The reader and its pointer synchronizer leave reset only after the
  // port domain's release has come back, so the pointers restart together.
  sync_bit #(
    .STAGES(2)
  ) release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_rst_n),
    .q(released)
  );

  reset_mux reader_reset_mux (
    .functional_rst_n(released),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reader_rst_n)
  );

  // pointer crossing
  for (genvar i = 0; i < WINDOW_BITS; i++) begin : g_pointer
    sync_bit #(
      .STAGES(2)
    ) pointer_sync (
      .clk(clk),
      .rst_n(reader_rst_n),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  // core-side reader
  // A staged pair is read at least two core cycles after it was written,
  // because its pointer passes both synchronizer stages first.
  assign available = read_gray != write_gray_sync;
  always_comb begin
    read_first = '0;
    read_second = '0;
    for (int i = 0; i < PAIRS; i++) begin
      if (read_slot == SLOT_BITS'(i)) begin
        read_first = first_lane[i];
        read_second = second_lane[i];
      end
    end
  end

  always_ff @(posedge clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      read_slot <= '0;
      read_window <= WINDOW_BITS'(WINDOW_START);
      read_gray <= '0;
      read_half <= 1'b0;
    end else if (available) begin
      if (!read_half && read_first[9]) begin
        read_half <= 1'b1;
      end else begin
        read_half <= 1'b0;
        read_slot <= (read_slot == SLOT_BITS'(PAIRS - 1)) ? '0 : read_slot + 1'b1;
        if (read_window == WINDOW_BITS'(WINDOW_END)) begin
          read_window <= WINDOW_BITS'(WINDOW_START);
          read_gray <= to_gray(WINDOW_BITS'(WINDOW_START));
        end else begin
          read_window <= read_window + 1'b1;
          read_gray <= to_gray(read_window + 1'b1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      out_valid <= 1'b0;
      out_soc <= 1'b0;
      out_byte <= '0;
    end else begin
      out_valid <= available;
      if (available) begin
        {out_soc, out_byte} <= read_half ? read_second : read_first[8:0];
      end
    end
  end

  // status and flow control
  always_ff @(posedge clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      port_up <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_up <= 1'b1;
      ready <= !hold;
    end
  end

endmodule
