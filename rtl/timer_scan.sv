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
  logic wait_allowed;

  assign tick_pulse = cycle_count == 7'd79 && last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      slot_count <= '0;
      last_slot <= 1'b0;
      wait_allowed <= 1'b0;
      tick <= '0;
    end else begin
      last_slot <= slot_count + 16'd1 >= tick_slots;
      wait_allowed <= slot_count < tick_slots - 16'(TICK_MIN_SLOTS);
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
  // A tick that finds the burst still running is an overrun, and the scan
  // starts again as soon as the burst ends.
  scan_state_e state;
  logic start_pending;
  logic start_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      scan_overrun <= 1'b0;
    end else begin
      scan_overrun <= tick_pulse && state != SCAN_IDLE;
      if (tick_pulse) begin
        start_pending <= 1'b1;
      end else if (start_take) begin
        start_pending <= 1'b0;
      end
    end
  end

  // scan burst, below the direction's root gate
  logic [8:0] index;
  logic [8:0] visited;
  logic refused_seen;
  logic [8:0] refused_index;
  logic [2:0] wait_on;
  logic holding;
  logic next_fetched;
  logic [31:0] key;
  logic last_entry;
  logic next_granted;

  assign start_take = state == SCAN_IDLE && start_pending;
  assign burst = start_pending || state != SCAN_IDLE;
  assign last_entry = visited == 9'd511;
  assign lut_address = state == SCAN_WAIT ? index + 9'd1 : index;
  assign lut_request = (state == SCAN_LUT && !holding) || (state == SCAN_WAIT && !next_fetched && !last_entry);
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
  logic refused;
  logic retry;
  logic offer;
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

  // While the rest of the tick still holds a whole scan, an entry with a refused request is read
  // again once the registers that refused it are free. Until then it offers none of its requests, so
  // none is sent twice.
  assign refused = (cc_need && !cc_free) || (rdi_need && !cross_free) || (event_need && !event_free);
  assign retry = refused && wait_allowed;
  assign offer = ctx_data_valid && !retry;
  assign holding = wait_allowed && |(wait_on & {!event_free, !cross_free, !cc_free});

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
    if (event_need && event_free && !retry) begin
      case (event_kind)
        EVT_AIS_ON, EVT_AIS_OFF: ctx_write_data[12] = ais_next;
        EVT_RDI_ON, EVT_RDI_OFF: ctx_write_data[13] = rdi_next;
        EVT_LOC_ON, EVT_LOC_OFF: ctx_write_data[14] = loc_next;
        default: ctx_write_data[11] = 1'b0;
      endcase
    end
  end

  assign cc_load = offer && cc_need && cc_free;
  assign cc_header = header;
  assign cross_load = offer && rdi_need && cross_free;
  assign cross_request.header = header;
  assign cross_request.head = fill_head(OAM_RDI);
  assign event_load = offer && event_need && event_free;
  assign event_data.direction = DIR;
  assign event_data.kind = event_kind;
  assign event_data.conn = index;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN_IDLE;
      index <= '0;
      visited <= '0;
      refused_seen <= 1'b0;
      refused_index <= '0;
      wait_on <= '0;
      next_fetched <= 1'b0;
      key <= '0;
    end else begin
      if (lut_data_valid) begin
        key <= lut_read_data;
      end

      case (state)
        // The next scan starts at the first refused connection, not after it. Started after it,
        // that connection came last in every scan and could be refused in each one.
        SCAN_IDLE: begin
          if (start_take) begin
            index <= refused_seen ? refused_index : 9'd0;
            visited <= '0;
            refused_seen <= 1'b0;
            state <= SCAN_LUT;
          end
        end
        SCAN_LUT: begin
          if (lut_grant) begin
            wait_on <= '0;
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
          if (ctx_data_valid && retry) begin
            wait_on <= {event_need && !event_free, rdi_need && !cross_free, cc_need && !cc_free};
            next_fetched <= 1'b0;
            state <= SCAN_LUT;
          end else if (ctx_data_valid) begin
            if (refused && !refused_seen) begin
              refused_seen <= 1'b1;
              refused_index <= index;
            end
            visited <= visited + 9'd1;
            index <= index + 9'd1;
            next_fetched <= 1'b0;
            if (last_entry) begin
              state <= SCAN_IDLE;
            end else begin
              state <= next_granted ? SCAN_CTX : SCAN_LUT;
            end
          end
        end
      endcase
    end
  end

endmodule
