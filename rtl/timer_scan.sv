module timer_scan
  import oam_pkg::*;
  import direction_pkg::*;
#(
  parameter bit DIR = 1'b0
) (
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic [15:0] tick_slots,
  output logic burst,
  output logic [7:0] tick,
  output logic lut_request,
  output logic [8:0] lut_address,
  input  logic lut_grant,
  input  logic lut_data_valid,
  input  logic [31:0] lut_read_data,
  output logic ctx_request,
  output logic [8:0] ctx_address,
  input  logic ctx_grant,
  input  logic ctx_data_valid,
  input  logic [63:0] ctx_read_data,
  output logic [63:0] ctx_write_data,
  output logic ctx_write_enable,
  input  logic cc_free,
  output logic cc_load,
  output cell_header_t cc_header,
  input  logic cross_free,
  output logic cross_load,
  output build_req_t cross_request,
  input  logic event_free,
  output logic event_load,
  output alarm_event_t event_data,
  output logic scan_overrun
);

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_LUT,
    SCAN_CTX,
    SCAN_WAIT
  } scan_state_e;

  // tick of tick_slots x 80 cycles, on the ungated clock
  logic [6:0] cycle_count;
  logic [15:0] slot_count;
  logic last_slot;
  logic tick_pulse;
  logic final_slots;

  assign tick_pulse = cycle_count == 7'd79 && last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      slot_count <= '0;
      last_slot <= 1'b0;
      final_slots <= 1'b1;
      tick <= '0;
    end else begin
      last_slot <= slot_count + 16'd1 >= tick_slots;
      final_slots <= slot_count >= tick_slots - 16'(TICK_MIN_SLOTS);
      cycle_count <= cycle_count == 7'd79 ? 7'd0 : cycle_count + 7'd1;
      if (cycle_count == 7'd79) begin
        slot_count <= tick_pulse ? 16'd0 : slot_count + 16'd1;
      end
      if (tick_pulse) begin
        tick <= tick + 8'd1;
      end
    end
  end

  // scan start
  // A tick that finds the state lane still running is an overrun, and the scan starts again as
  // soon as that lane ends. Request lanes still waiting at the tick are cut.
  scan_state_e state;
  logic start_pending;
  logic start_take;
  logic state_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      scan_overrun <= 1'b0;
    end else begin
      scan_overrun <= tick_pulse && state_busy;
      if (tick_pulse) begin
        start_pending <= 1'b1;
      end else if (start_take) begin
        start_pending <= 1'b0;
      end
    end
  end

  // lanes
  // Lane 0 keeps the context state and never waits. Lanes 1 to 3 offer CC, RDI and event requests,
  // and each waits at its own refused entry, so a full register holds back only its own kind.
  // Lanes at the same entry share one bank access. In the last 24 slots the state lane goes first
  // until it ends, so that its reads end within the tick, and the other lanes go on after it.
  localparam int LANES = 4;
  localparam int CC_LANE = 1;
  localparam int CROSS_LANE = 2;
  localparam int EVENT_LANE = 3;

  logic [LANES-1:0][9:0] visited;
  logic [LANES-1:0] parked;
  logic [LANES-1:0] free;
  logic [LANES-1:0] done;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] joins;
  logic [LANES-1:0] need;
  logic [LANES-1:0] advance;
  logic state_first;
  logic [8:0] scan_start;
  logic [8:0] index;
  logic [9:0] position;
  logic [9:0] chosen;
  logic chosen_valid;
  logic [9:0] behind;
  logic lanes_behind;
  logic cut;
  logic next_fetched;
  logic next_granted;
  logic prefetch;
  logic continue_scan;
  logic [31:0] key;

  assign free = {event_free, cross_free, cc_free, 1'b1};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      done[lane] = visited[lane][9];
      ready[lane] = !done[lane] && (!parked[lane] || free[lane]);
    end
  end

  // next entry: the lane furthest behind, or the state lane in the last 24 slots
  assign state_first = final_slots && ready[0];

  always_comb begin
    chosen = 10'd512;
    chosen_valid = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ready[lane] && visited[lane] <= chosen) begin
        chosen = visited[lane];
        chosen_valid = 1'b1;
      end
    end
    if (state_first) begin
      chosen = visited[0];
    end
  end

  // first entry that a lane left unserved
  always_comb begin
    behind = 10'd512;
    for (int lane = 1; lane < LANES; lane++) begin
      if (visited[lane] < behind) begin
        behind = visited[lane];
      end
    end
  end

  assign lanes_behind = !behind[9];
  assign state_busy = state != SCAN_IDLE && !done[0];
  assign cut = start_pending && done[0];
  assign start_take = state == SCAN_IDLE && start_pending;
  assign burst = start_pending || state != SCAN_IDLE;
  assign prefetch = state == SCAN_WAIT && !next_fetched && position != 10'd511;
  assign lut_address = state == SCAN_WAIT ? index + 9'd1 : scan_start + chosen[8:0];
  assign lut_request = (state == SCAN_LUT && chosen_valid && !cut) || prefetch;
  assign ctx_address = index;
  assign ctx_request = state == SCAN_CTX;
  assign next_granted = next_fetched || (state == SCAN_WAIT && lut_grant);

  // entry update
  logic [63:0] entry;
  logic [7:0] rx_age;
  logic [7:0] tx_age;
  logic [7:0] ais_age;
  logic [7:0] rdi_age;
  logic ais_next;
  logic rdi_next;
  logic loc_next;
  logic cc_need;
  logic rdi_need;
  logic event_need;
  event_kind_e event_kind;
  cell_header_t header;

  assign entry = ctx_read_data;
  assign rx_age = tick - entry[23:16];
  assign tx_age = tick - entry[31:24];
  assign ais_age = tick - entry[39:32];
  assign rdi_age = tick - entry[47:40];
  assign ais_next = entry[8] && ais_age < 8'd3;
  assign rdi_next = entry[9] && rdi_age < 8'd3;
  assign loc_next = entry[10] || (entry[1] && rx_age >= 8'd3);
  assign cc_need = entry[7] && entry[0] && tx_age >= 8'd2;
  assign rdi_need = entry[7] && entry[5] && (ais_next || loc_next);
  assign header = flow_header(key);

  always_comb begin
    event_need = entry[7] && entry[6];
    event_kind = EVT_LB_RETURN;
    if (ais_next != entry[12]) begin
      event_kind = ais_next ? EVT_AIS_ON : EVT_AIS_OFF;
    end else if (rdi_next != entry[13]) begin
      event_kind = rdi_next ? EVT_RDI_ON : EVT_RDI_OFF;
    end else if (loc_next != entry[14]) begin
      event_kind = loc_next ? EVT_LOC_ON : EVT_LOC_OFF;
    end else if (!entry[11]) begin
      event_need = 1'b0;
    end
  end

  // lanes at the entry read
  // A lane joins the access at its own entry unless it waits for a register that is still full.
  // A joining lane whose register is full waits there and reads the entry again once it is free.
  assign need = {event_need, rdi_need, cc_need, 1'b0};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joins[lane] = state == SCAN_WAIT && ctx_data_valid && ready[lane] && visited[lane] == position;
      advance[lane] = joins[lane] && (!need[lane] || free[lane]);
    end
  end

  // The same lanes go on to the next entry unless a lane further behind is ready again. While the
  // state lane goes first, lanes behind it wait until it ends.
  always_comb begin
    continue_scan = |advance && position != 10'd511 && !cut;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!state_first && !joins[lane] && ready[lane] && visited[lane] <= position) begin
        continue_scan = 1'b0;
      end
    end
    if (state_first && !advance[0]) begin
      continue_scan = 1'b0;
    end
  end

  function automatic logic [7:0] recent_stamp(input logic [7:0] now, input logic [7:0] stamp);
    logic [7:0] age;
    age = now - stamp;
    return age > 8'd8 ? now - 8'd8 : stamp;
  endfunction

  always_comb begin
    ctx_write_data = entry;
    ctx_write_enable = entry[7];
    ctx_write_data[8] = ais_next;
    ctx_write_data[9] = rdi_next;
    ctx_write_data[10] = loc_next;
    ctx_write_data[23:16] = recent_stamp(tick, entry[23:16]);
    ctx_write_data[31:24] = recent_stamp(tick, entry[31:24]);
    ctx_write_data[39:32] = recent_stamp(tick, entry[39:32]);
    ctx_write_data[47:40] = recent_stamp(tick, entry[47:40]);
    if (event_load) begin
      case (event_kind)
        EVT_AIS_ON, EVT_AIS_OFF: ctx_write_data[12] = ais_next;
        EVT_RDI_ON, EVT_RDI_OFF: ctx_write_data[13] = rdi_next;
        EVT_LOC_ON, EVT_LOC_OFF: ctx_write_data[14] = loc_next;
        default: ctx_write_data[11] = 1'b0;
      endcase
    end
  end

  assign cc_load = joins[CC_LANE] && cc_need && cc_free;
  assign cc_header = header;
  assign cross_load = joins[CROSS_LANE] && rdi_need && cross_free;
  assign cross_request.header = header;
  assign cross_request.head = fill_head(OAM_RDI);
  assign event_load = joins[EVENT_LANE] && event_need && event_free;
  assign event_data.direction = DIR;
  assign event_data.kind = event_kind;
  assign event_data.conn = index;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN_IDLE;
      visited <= {LANES{10'd512}};
      parked <= '0;
      scan_start <= '0;
      index <= '0;
      position <= '0;
      next_fetched <= 1'b0;
      key <= '0;
    end else begin
      if (lut_data_valid) begin
        key <= lut_read_data;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (advance[lane]) begin
          visited[lane] <= visited[lane] + 10'd1;
          parked[lane] <= 1'b0;
        end else if (joins[lane]) begin
          parked[lane] <= 1'b1;
        end
      end

      case (state)
        // The next scan starts at the first entry that a cut lane left unserved, not after it.
        // Started after it, that connection came last in every scan and could be refused in each one.
        SCAN_IDLE: begin
          if (start_take) begin
            visited <= '0;
            parked <= '0;
            state <= SCAN_LUT;
          end
        end
        SCAN_LUT: begin
          if (cut) begin
            scan_start <= lanes_behind ? scan_start + behind[8:0] : 9'd0;
            state <= SCAN_IDLE;
          end else if (&done) begin
            scan_start <= lanes_behind ? scan_start + behind[8:0] : 9'd0;
            state <= SCAN_IDLE;
          end else if (lut_grant) begin
            index <= scan_start + chosen[8:0];
            position <= chosen;
            state <= SCAN_CTX;
          end
        end
        SCAN_CTX: begin
          next_fetched <= 1'b0;
          if (ctx_grant) begin
            state <= SCAN_WAIT;
          end
        end
        default: begin
          if (lut_grant) begin
            next_fetched <= 1'b1;
          end
          if (ctx_data_valid) begin
            next_fetched <= 1'b0;
            if (continue_scan && next_granted) begin
              index <= index + 9'd1;
              position <= position + 10'd1;
              state <= SCAN_CTX;
            end else begin
              state <= SCAN_LUT;
            end
          end
        end
      endcase
    end
  end

endmodule
