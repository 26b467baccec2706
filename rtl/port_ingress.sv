module port_ingress
  import oam_pkg::*;
(
  input  logic port_clk,
  input  logic [7:0] port_data,
  input  logic port_soc,
  input  logic port_valid,
  input  logic clk,
  input  logic root_clk,
  input  logic core_rst_n,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  output logic ready,
  output logic pending,
  output logic [7:0] out_byte,
  output logic out_soc,
  output logic out_valid,
  output stage_position_t out_position,
  output logic port_up,
  input  logic handoff_start,
  input  stage_position_t handoff_position,
  output logic handoff_valid,
  output logic [4:0] handoff_word,
  output logic [15:0] handoff_data
);

  localparam int PAIRS = STAGE_PAIRS;
  localparam int SLOT_BITS = STAGE_SLOT_BITS;
  localparam int WINDOW_BITS = $clog2(STAGE_BYTES);
  localparam int WINDOW_START = 2 ** (WINDOW_BITS - 1) - PAIRS;
  localparam int WINDOW_END = WINDOW_START + STAGE_BYTES - 1;

  typedef struct packed {
    logic open;
    logic [5:0] index;
    logic zero;
    logic tag;
  } cell_state_t;

  // a captured byte on its way to the staging buffer
  typedef struct packed {
    logic valid;
    logic soc;
    logic [7:0] data;
    logic head;
    logic last;
    logic tag;
    logic cuts;
  } lane_t;

  typedef struct packed {
    lane_t first;
    lane_t second;
  } pair_t;

  logic writer_rst_n;
  logic port_rst_n;
  logic released;
  logic reader_run;
  logic stop_pending;
  logic reader_rst_n;

  logic rise_valid;
  logic rise_soc;
  logic [7:0] rise_data;
  logic fall_valid;
  logic fall_soc;
  logic [7:0] fall_data;
  logic rise_arrival;
  logic fall_arrival;
  logic rise_arrival_seen;
  logic fall_arrival_seen;

  cell_state_t cell_state;
  cell_state_t middle_state;
  cell_state_t end_state;
  pair_t arriving;
  pair_t early;
  pair_t late;
  pair_t leaving;
  logic idle_first;
  logic idle_second;
  logic idle_tag;
  logic idle_seen;
  logic soc_first;
  logic soc_second;
  pair_t staged_early;
  pair_t staged_late;
  lane_t held;
  lane_t kept;
  logic following;
  logic [1:0] leaving_count;
  lane_t [2:0] ordered;
  pair_t packed_pair;
  lane_t held_next;
  logic write;

  logic [SLOT_BITS-1:0] write_slot;
  logic [WINDOW_BITS-1:0] write_window;
  logic [WINDOW_BITS-1:0] write_gray;
  logic [WINDOW_BITS-1:0] write_gray_sync;

  logic [10:0] first_lane [PAIRS];
  logic [8:0] second_lane [PAIRS];

  logic [SLOT_BITS-1:0] read_slot;
  logic read_lap;
  logic [WINDOW_BITS-1:0] read_window;
  logic [WINDOW_BITS-1:0] read_gray;
  logic read_half;
  logic available;
  logic [10:0] read_first;
  logic [8:0] read_second;
  logic read_lane;
  logic read_advance;
  logic handoff_busy;

  // pointer code, zero at reset
  function automatic logic [WINDOW_BITS-1:0] to_gray(input logic [WINDOW_BITS-1:0] value);
    logic [WINDOW_BITS-1:0] start;
    start = WINDOW_BITS'(WINDOW_START);
    return (value ^ (value >> 1)) ^ (start ^ (start >> 1));
  endfunction

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(PAIRS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // cell tracking for one captured byte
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
      next.tag = !state.tag;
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

  // Bytes outside a cell are not staged, nor the payload of an idle cell.
  function automatic lane_t capture(
    input cell_state_t state,
    input logic valid,
    input logic soc,
    input logic [7:0] data
  );
    lane_t lane;
    lane.valid = valid && (soc || (state.open && !(state.zero && state.index >= 6'd4)));
    lane.soc = soc;
    lane.data = data;
    lane.head = soc || state.index < 6'd4;
    lane.last = !soc && state.open && state.index == 6'(CELL_BYTES - 1);
    lane.tag = soc ? !state.tag : state.tag;
    lane.cuts = soc && state.open && !state.zero;
    return lane;
  endfunction

  // the header of an idle cell is taken back out of the pre-stage
  // An idle cell that cuts a cell short keeps its soc, which is staged alone
  // so that the core side closes the cut cell at once.
  function automatic lane_t unstage(input lane_t lane, input logic idle, input logic tag);
    lane_t result;
    result = lane;
    if (idle && lane.head && lane.tag == tag) begin
      if (lane.soc && lane.cuts) begin
        result.last = 1'b1;
      end else begin
        result.valid = 1'b0;
      end
    end
    return result;
  endfunction

  // A byte that a later soc has passed belongs to an older cell, which no
  // idle check may take out, however many cells the tag has wrapped over.
  function automatic lane_t passed(input lane_t lane, input logic later_soc);
    lane_t result;
    result = lane;
    if (later_soc) begin
      result.head = 1'b0;
    end
    return result;
  endfunction

  function automatic pair_t unstage_pair(input pair_t pair, input logic idle, input logic tag);
    pair_t result;
    result.first = unstage(pair.first, idle, tag);
    result.second = unstage(pair.second, idle, tag);
    return result;
  endfunction

  // port domain reset
  reset_sync port_reset (
    .clk(port_clk),
    .rst_n_in(writer_rst_n),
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

  // byte pair and idle check
  assign middle_state = track(cell_state, rise_valid, rise_soc, rise_data);
  assign end_state = track(middle_state, fall_valid, fall_soc, fall_data);
  assign arriving.first = capture(cell_state, rise_valid, rise_soc, rise_data);
  assign arriving.second = capture(middle_state, fall_valid, fall_soc, fall_data);
  assign idle_first = rise_valid && middle_state.open && middle_state.index == 6'd4 && middle_state.zero;
  assign idle_second = fall_valid && end_state.open && end_state.index == 6'd4 && end_state.zero;
  assign idle_tag = idle_second ? end_state.tag : middle_state.tag;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cell_state <= '0;
    end else begin
      cell_state <= end_state;
    end
  end

  // arrival of an open cell's bytes, flagged on the edge that captures them
  // The core learns of a byte about three port cycles before it is staged,
  // which covers a table write let past a stopped cell and its repeated lookup.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rise_arrival <= 1'b0;
    end else begin
      rise_arrival <= port_valid && end_state.open && !end_state.zero;
    end
  end

  always_ff @(negedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fall_arrival <= 1'b0;
    end else begin
      fall_arrival <= port_valid && middle_state.open && !middle_state.zero;
    end
  end

  // pre-stage
  // Every pair waits two port cycles, so the fourth header byte is seen
  // before the first one is staged, and an idle cell never moves the write
  // pointer.
  assign idle_seen = idle_first || idle_second;
  assign soc_first = arriving.first.valid && arriving.first.soc;
  assign soc_second = arriving.second.valid && arriving.second.soc;
  assign staged_early = unstage_pair(arriving, idle_seen, idle_tag);
  assign staged_late = unstage_pair(early, idle_seen, idle_tag);

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      early <= '0;
      late <= '0;
    end else begin
      early.first <= passed(staged_early.first, soc_second);
      early.second <= staged_early.second;
      late.first <= passed(staged_late.first, soc_first || soc_second);
      late.second <= passed(staged_late.second, soc_first || soc_second);
    end
  end

  assign leaving = unstage_pair(late, idle_seen, idle_tag);

  // byte packing
  // Valid bytes are staged as one stream whatever their spacing at the port,
  // so a lone byte waits for its partner and every pair is full. The last
  // byte of a cell is written alone only when no byte follows it in the next
  // port cycle, so the 53rd byte of a lone cell still crosses.
  assign kept = unstage(held, idle_seen, idle_tag);
  assign following = early.first.valid || early.second.valid;

  always_comb begin
    ordered = '0;
    leaving_count = 2'd0;
    if (kept.valid) begin
      ordered[0] = kept;
      leaving_count = 2'd1;
    end
    if (leaving.first.valid) begin
      ordered[leaving_count] = leaving.first;
      leaving_count = leaving_count + 2'd1;
    end
    if (leaving.second.valid) begin
      ordered[leaving_count] = leaving.second;
      leaving_count = leaving_count + 2'd1;
    end
  end

  always_comb begin
    packed_pair = '0;
    held_next = '0;
    if (leaving_count >= 2'd2) begin
      packed_pair.first = ordered[0];
      packed_pair.second = ordered[1];
      held_next = ordered[2];
    end else if (leaving_count == 2'd1) begin
      if (ordered[0].last && (kept.valid || !following)) begin
        packed_pair.first = ordered[0];
      end else begin
        held_next = ordered[0];
      end
    end
  end

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      held <= '0;
    end else begin
      held <= passed(held_next, soc_first || soc_second);
    end
  end

  assign write = packed_pair.first.valid;

  // write pointer
  // The pair count runs through a window of the reflected Gray code that
  // is centred on its midpoint, so the wrap also changes one bit only.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_slot <= '0;
      write_window <= WINDOW_BITS'(WINDOW_START);
      write_gray <= '0;
    end else if (write) begin
      write_slot <= next_slot(write_slot);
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
  // The first lane holds both valid bits, so the second lane is clocked
  // only when its byte is valid.
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic first_clk;
    logic second_clk;
    logic [10:0] first_entry_q;
    logic [8:0] second_entry_q;

    clock_gate first_gate (
      .clk(port_clk),
      .enable(write && write_slot == SLOT_BITS'(i)),
      .test_enable(test_mode),
      .gclk(first_clk)
    );

    clock_gate second_gate (
      .clk(port_clk),
      .enable(packed_pair.second.valid && write_slot == SLOT_BITS'(i)),
      .test_enable(test_mode),
      .gclk(second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_entry_q <= {packed_pair.first.valid, packed_pair.second.valid, packed_pair.first.soc,
                        packed_pair.first.data};
    end

    always_ff @(posedge second_clk) begin
      second_entry_q <= {packed_pair.second.soc, packed_pair.second.data};
    end

    assign first_lane[i] = first_entry_q;
    assign second_lane[i] = second_entry_q;
  end

  // reset handshake
  // A port reset stops the writer at once. The reader and its pointer
  // synchronizer follow only once a started hand-off has finished, and the
  // writer stays in reset until then, so nothing overwrites the cell that is
  // still being handed off. The reader leaves reset after the port domain's
  // release has come back.
  // In test mode the stop request is a scan register, so the writer's reset
  // comes from the reset pin alone.
  reset_mux writer_reset_mux (
    .functional_rst_n(rst_n && !stop_pending),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(writer_rst_n)
  );

  sync_bit #(
    .STAGES(2)
  ) release_sync (
    .clk(clk),
    .rst_n(writer_rst_n),
    .d(port_rst_n),
    .q(released)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_pending <= 1'b0;
      reader_run <= 1'b0;
    end else if (stop_pending || !rst_n) begin
      if (handoff_busy || handoff_start) begin
        stop_pending <= 1'b1;
      end else begin
        stop_pending <= 1'b0;
        reader_run <= 1'b0;
      end
    end else if (released) begin
      reader_run <= 1'b1;
    end
  end

  reset_mux reader_reset_mux (
    .functional_rst_n(reader_run),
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

  sync_bit #(
    .STAGES(2)
  ) rise_arrival_sync (
    .clk(clk),
    .rst_n(reader_rst_n),
    .d(rise_arrival),
    .q(rise_arrival_seen)
  );

  sync_bit #(
    .STAGES(2)
  ) fall_arrival_sync (
    .clk(clk),
    .rst_n(reader_rst_n),
    .d(fall_arrival),
    .q(fall_arrival_seen)
  );

  // status and flow control
  always_ff @(posedge clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      port_up <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_up <= rst_n && !stop_pending;
      ready <= rst_n && !stop_pending && !hold;
    end
  end

  // pointer compare, on the ungated clock's registers
  // The writer's pointer is cleared as soon as a port reset starts, while the
  // synchronizer still runs. The reader stops in that same cycle so that it
  // never takes the jump back to zero as new pairs.
  assign available = port_up && rst_n && !stop_pending && read_gray != write_gray_sync;
  assign pending = available || out_valid || handoff_busy || handoff_valid || rise_arrival_seen || fall_arrival_seen;

  // core-side reader
  // A staged pair is read at least two core cycles after it was written,
  // because its pointer passes both synchronizer stages first.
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

  // invalid bytes are skipped
  assign read_lane = read_half || !read_first[10];
  assign read_advance = read_lane || !read_first[9];

  always_ff @(posedge root_clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      read_slot <= '0;
      read_lap <= 1'b0;
      read_window <= WINDOW_BITS'(WINDOW_START);
      read_gray <= '0;
      read_half <= 1'b0;
    end else if (available) begin
      if (!read_advance) begin
        read_half <= 1'b1;
      end else begin
        read_half <= 1'b0;
        read_slot <= next_slot(read_slot);
        if (read_slot == SLOT_BITS'(PAIRS - 1)) begin
          read_lap <= !read_lap;
        end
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

  always_ff @(posedge root_clk or negedge reader_rst_n) begin
    if (!reader_rst_n) begin
      out_valid <= 1'b0;
      out_soc <= 1'b0;
      out_byte <= '0;
      out_position <= '0;
    end else begin
      out_valid <= available;
      if (available) begin
        {out_soc, out_byte} <= read_lane ? read_second : read_first[8:0];
        out_position <= {read_lap, read_slot, read_lane};
      end
    end
  end

  // hand-off to the fifo
  // Two staged pairs are read each cycle and the next two valid bytes of the
  // cell make one fifo word, so a cell takes 27 cycles however its bytes were
  // spaced at the port.
  stage_position_t handoff_at;
  logic [SLOT_BITS-1:0] handoff_next_slot;
  logic [10:0] near_first;
  logic [8:0] near_second;
  logic [10:0] far_first;
  logic [8:0] far_second;
  logic [3:0] lane_valid;
  logic [3:0][7:0] lane_data;
  logic [1:0] first_pick;
  logic [1:0] second_pick;
  stage_position_t handoff_after;

  assign handoff_next_slot = next_slot(handoff_at.slot);

  always_comb begin
    near_first = '0;
    near_second = '0;
    far_first = '0;
    far_second = '0;
    for (int i = 0; i < PAIRS; i++) begin
      if (handoff_at.slot == SLOT_BITS'(i)) begin
        near_first = first_lane[i];
        near_second = second_lane[i];
      end
      if (handoff_next_slot == SLOT_BITS'(i)) begin
        far_first = first_lane[i];
        far_second = second_lane[i];
      end
    end
  end

  assign lane_valid = {far_first[9], far_first[10], near_first[9], near_first[10] && !handoff_at.lane};
  assign lane_data = {far_second[7:0], far_first[7:0], near_second[7:0], near_first[7:0]};

  // The near pair always holds a valid byte at or after the position, and
  // every counted pair holds one, so two valid bytes are always in view.
  always_comb begin
    first_pick = lane_valid[0] ? 2'd0 : 2'd1;
    if (first_pick == 2'd0 && lane_valid[1]) begin
      second_pick = 2'd1;
    end else if (lane_valid[2]) begin
      second_pick = 2'd2;
    end else begin
      second_pick = 2'd3;
    end
  end

  always_comb begin
    handoff_after = handoff_at;
    handoff_after.lane = 1'b0;
    handoff_after.slot = handoff_next_slot;
    if (handoff_at.slot == SLOT_BITS'(PAIRS - 1)) begin
      handoff_after.lap = !handoff_at.lap;
    end
    if (second_pick == 2'd2 && lane_valid[3]) begin
      handoff_after.lane = 1'b1;
    end else if (second_pick != 2'd1) begin
      handoff_after.slot = next_slot(handoff_next_slot);
      if (handoff_next_slot == SLOT_BITS'(PAIRS - 1)) begin
        handoff_after.lap = !handoff_after.lap;
      end
    end
  end

  always_ff @(posedge root_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handoff_busy <= 1'b0;
      handoff_at <= '0;
      handoff_valid <= 1'b0;
      handoff_word <= '0;
      handoff_data <= '0;
    end else begin
      handoff_valid <= handoff_busy;
      if (handoff_valid) begin
        handoff_word <= handoff_word + 5'd1;
      end
      if (handoff_start) begin
        handoff_busy <= 1'b1;
        handoff_at <= handoff_position;
        handoff_word <= '0;
      end else if (handoff_busy) begin
        handoff_at <= handoff_after;
        handoff_data <= {lane_data[first_pick], lane_data[second_pick]};
        if (handoff_valid && handoff_word == 5'(CELL_WORDS - 2)) begin
          handoff_busy <= 1'b0;
          handoff_data <= {lane_data[first_pick], 8'h00};
        end
      end
    end
  end

  // overrun
  // The writer must never reach a pair that the hand-off has yet to read,
  // which the depth of the staging buffer has to guarantee.
  function automatic int pair_distance(input logic [WINDOW_BITS-1:0] window, input logic lap,
                                       input logic [SLOT_BITS-1:0] slot);
    int written;
    int taken;
    written = int'(window) - WINDOW_START;
    taken = (lap ? PAIRS : 0) + int'(slot);
    return (written - taken + 2 * PAIRS) % (2 * PAIRS);
  endfunction

  staging_overrun: assert property (@(posedge root_clk) disable iff (!core_rst_n)
    handoff_busy && port_rst_n |-> pair_distance(write_window, handoff_at.lap, handoff_at.slot) <= PAIRS);

endmodule
