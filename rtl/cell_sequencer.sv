module cell_sequencer
  import oam_pkg::*;
  import direction_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cell_job_t job,
  input  logic job_valid,
  output logic job_take,
  input  cell_tail_t tail,
  input  logic tail_valid,
  output logic tail_take,
  input  logic port_up,
  input  logic table_write,
  output logic active,
  output logic updating,
  input  logic [1:0] hash_sel,
  input  logic [7:0] tick,
  output logic lut_request,
  output logic [8:0] lut_address,
  input  logic lut_grant,
  input  logic lut_data_valid,
  input  logic [31:0] lut_read_data,
  output logic ctx_request,
  output logic [8:0] ctx_address,
  output logic ctx_write_op,
  input  logic ctx_grant,
  input  logic ctx_data_valid,
  input  logic [63:0] ctx_read_data,
  output logic [63:0] ctx_write_data,
  output logic ctx_write_enable,
  output logic pm0_request,
  input  logic pm0_grant,
  input  logic pm0_data_valid,
  input  logic [63:0] pm0_read_data,
  output logic [63:0] pm0_write_data,
  output logic pm0_write_enable,
  output logic pm1_request,
  input  logic pm1_grant,
  input  logic pm1_data_valid,
  input  logic [63:0] pm1_read_data,
  output logic [63:0] pm1_write_data,
  output logic claim_request,
  output stage_position_t claim_position,
  input  logic claim_ok,
  output logic fifo_drop,
  output logic marker_request,
  output marker_t marker,
  input  logic marker_ok,
  input  logic marker_busy,
  input  logic cross_free,
  output logic cross_load,
  output build_req_t cross_request,
  output logic lb_drop,
  output logic slot_freed,
  output logic pulsing
);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_LOOKUP,
    SEQ_PEEK,
    SEQ_WAIT,
    SEQ_SELECT,
    SEQ_TARGET,
    SEQ_PREPARE,
    SEQ_TOTALS,
    SEQ_FINISH
  } seq_state_e;

  seq_state_e state;
  cell_job_t current;
  cell_tail_t payload;
  logic stale;
  logic peek_pending;
  logic pass;
  logic [2:0] requested;
  logic [2:0] received;
  logic vc_hit;
  logic vp_hit;
  logic [8:0] vc_conn;
  logic [8:0] vp_conn;
  logic target;
  logic ctx_pending;
  logic ctx_done;
  logic pm0_pending;
  logic pm0_done;
  logic terminate;
  logic check_needed;
  logic totals_pending;
  logic check_bip_bad;
  logic [15:0] check_sent;
  logic [15:0] check_count;
  logic [15:0] lost;
  logic [15:0] misinserted;
  logic errored;

  logic [7:0] vc_set;
  logic [7:0] vp_set;
  logic [31:0] vc_key;
  logic [31:0] vp_key;
  logic f4_cell;
  logic f5_cell;
  logic segment_flow;
  logic oam_cell;
  logic vc_active;
  logic vp_active;
  conn_role_e role;
  logic [8:0] target_conn;
  logic target_vp;
  logic counted_user;
  logic fpm_cell;
  logic pm0_needed;
  logic [7:0] oam_type;

  assign f4_cell = current.cell_class == CLS_F4_SEG || current.cell_class == CLS_F4_E2E;
  assign f5_cell = current.cell_class == CLS_F5_SEG || current.cell_class == CLS_F5_E2E;
  assign segment_flow = current.cell_class == CLS_F4_SEG || current.cell_class == CLS_F5_SEG;
  assign oam_cell = f4_cell || f5_cell;
  assign oam_type = payload.oam[47:40];

  // lookup keys
  assign vc_set = lookup_set(hash_sel, 1'b0, current.header.vpi, current.header.vci);
  assign vp_set = lookup_set(hash_sel, 1'b1, current.header.vpi, 16'd0);
  assign vc_key = lookup_entry(1'b0, current.header.vpi, current.header.vci);
  assign vp_key = lookup_entry(1'b1, current.header.vpi, 16'd0);

  always_comb begin
    case (requested[1:0])
      2'd0: lut_address = {vc_set, 1'b0};
      2'd1: lut_address = {vc_set, 1'b1};
      2'd2: lut_address = {vp_set, 1'b0};
      default: lut_address = {vp_set, 1'b1};
    endcase
  end
  assign lut_request = state == SEQ_LOOKUP && requested != 3'd4;

  // the connection now served and its view of the cell
  assign vc_active = vc_hit && !f4_cell;
  assign vp_active = vp_hit;
  assign target_vp = target;
  assign target_conn = target ? vp_conn : vc_conn;

  always_comb begin
    if (target) begin
      role = f4_cell ? ROLE_OAM : ROLE_USER;
    end else begin
      role = f5_cell ? ROLE_OAM : ROLE_USER;
    end
  end

  assign counted_user = role == ROLE_USER && !current.header.pti[2];
  assign fpm_cell = role == ROLE_OAM && oam_type == OAM_FPM && payload.crc_ok;
  assign pm0_needed = counted_user || fpm_cell;

  // The context of an oam cell's own connection is read ahead with the header, so the pass or
  // terminate decision is ready when the last byte has crossed.
  assign ctx_address = state == SEQ_PEEK ? (f4_cell ? vp_conn : vc_conn) : target_conn;
  assign ctx_request = (state == SEQ_TARGET && ctx_pending) || (state == SEQ_PEEK && peek_pending);
  assign ctx_write_op = state != SEQ_PEEK;
  assign pm0_request = state == SEQ_TARGET && pm0_pending && !(counted_user && marker_busy);
  assign pm1_request = state == SEQ_TOTALS && totals_pending;

  // context update
  logic [63:0] entry;
  logic provisioned;
  logic flow_ends;
  logic loopback_indication;
  logic turnaround;

  assign entry = ctx_read_data;
  assign provisioned = entry[7];
  assign flow_ends = provisioned && (segment_flow ? entry[2] : entry[3]);
  assign loopback_indication = payload.oam[32];
  assign turnaround = role == ROLE_OAM && payload.crc_ok && oam_type == OAM_LB && loopback_indication && flow_ends
                      && entry[4];

  always_comb begin
    ctx_write_data = entry;
    ctx_write_enable = provisioned;
    if (role == ROLE_USER) begin
      ctx_write_data[23:16] = tick;
      ctx_write_data[31:24] = tick;
      ctx_write_data[10] = 1'b0;
      ctx_write_data[8] = 1'b0;
    end else if (payload.crc_ok) begin
      case (oam_type)
        OAM_CC: begin
          ctx_write_data[23:16] = tick;
          ctx_write_data[10] = 1'b0;
          ctx_write_data[8] = 1'b0;
        end
        OAM_AIS: begin
          ctx_write_data[8] = 1'b1;
          ctx_write_data[39:32] = tick;
        end
        OAM_RDI: begin
          ctx_write_data[9] = 1'b1;
          ctx_write_data[47:40] = tick;
        end
        OAM_LB: begin
          if (!loopback_indication && entry[15] && payload.oam[31:16] == entry[63:48]) begin
            ctx_write_data[15] = 1'b0;
            ctx_write_data[11] = 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  assign cross_load = state == SEQ_TARGET && ctx_data_valid && turnaround && cross_free;
  assign cross_request.header = current.header;
  assign cross_request.head = {OAM_LB, 8'h00, payload.oam[31:16], {8{FILL_BYTE}}};

  // open block update, one cycle from the read register to the write data
  logic [63:0] block;
  logic [15:0] block_size_less_one;
  logic [15:0] count_next;
  logic [15:0] bip_next;
  logic [15:0] tuc_next;
  logic block_end;

  assign block = pm0_read_data;
  assign count_next = block[31:16] + 16'd1;
  assign bip_next = block[15:0] ^ payload.bip;
  assign tuc_next = block[47:32] + count_next;

  always_comb begin
    case (block[57:56])
      2'd0: block_size_less_one = 16'd127;
      2'd1: block_size_less_one = 16'd255;
      2'd2: block_size_less_one = 16'd511;
      default: block_size_less_one = 16'd1023;
    endcase
  end

  // with no room for the marker the block grows until a later cell finds room
  assign block_end = counted_user && block[58] && block[31:16] >= block_size_less_one && marker_ok;

  always_comb begin
    pm0_write_data = block;
    pm0_write_enable = 1'b0;
    if (counted_user) begin
      pm0_write_enable = block[58] || block[59];
      if (block_end) begin
        pm0_write_data[15:0] = 16'd0;
        pm0_write_data[31:16] = 16'd0;
        pm0_write_data[47:32] = tuc_next;
        pm0_write_data[55:48] = block[55:48] + 8'd1;
      end else begin
        pm0_write_data[15:0] = bip_next;
        pm0_write_data[31:16] = count_next;
      end
    end else if (fpm_cell) begin
      pm0_write_enable = block[59];
      pm0_write_data[15:0] = 16'd0;
      pm0_write_data[31:16] = 16'd0;
      pm0_write_data[47:32] = payload.oam[31:16];
      pm0_write_data[55:48] = payload.oam[39:32];
      pm0_write_data[60] = 1'b1;
    end
  end

  assign marker_request = state == SEQ_TARGET && pm0_data_valid && block_end;
  assign marker.header = flow_header(lookup_entry(target_vp, current.header.vpi, current.header.vci));
  assign marker.mcsn = block[55:48];
  assign marker.tuc = tuc_next;
  assign marker.bip = bip_next;

  // block totals
  function automatic logic [15:0] saturating_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  assign pm1_write_data = {saturating_add(pm1_read_data[63:48], 16'd1),
                           saturating_add(pm1_read_data[47:32], misinserted),
                           saturating_add(pm1_read_data[31:16], lost),
                           saturating_add(pm1_read_data[15:0], {15'd0, errored})};

  assign active = state != SEQ_IDLE;
  assign updating = state != SEQ_IDLE && state != SEQ_LOOKUP && state != SEQ_PEEK && state != SEQ_WAIT;
  assign pulsing = fifo_drop || lb_drop || slot_freed;
  assign job_take = state == SEQ_IDLE && job_valid;

  // hand-off decision at the tail
  // A user cell passes at once. A cut cell, or one whose port went down
  // after its last byte, stays in staging and has no effect.
  assign tail_take = state == SEQ_WAIT && tail_valid && !stale;
  assign pass = !oam_cell || !terminate;
  assign claim_request = tail_take && !tail.cut && port_up && pass;
  assign claim_position = current.position;

  // a whole cell's tail always finds its lookup done
  decision_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    tail_valid && !tail.cut |-> state == SEQ_WAIT && !stale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      current <= '0;
      requested <= '0;
      received <= '0;
      vc_hit <= 1'b0;
      vp_hit <= 1'b0;
      vc_conn <= '0;
      vp_conn <= '0;
      target <= 1'b0;
      ctx_pending <= 1'b0;
      ctx_done <= 1'b0;
      pm0_pending <= 1'b0;
      pm0_done <= 1'b0;
      terminate <= 1'b0;
      check_needed <= 1'b0;
      totals_pending <= 1'b0;
      check_bip_bad <= 1'b0;
      check_sent <= '0;
      check_count <= '0;
      lost <= '0;
      misinserted <= '0;
      errored <= 1'b0;
      fifo_drop <= 1'b0;
      lb_drop <= 1'b0;
      slot_freed <= 1'b0;
      payload <= '0;
      stale <= 1'b0;
      peek_pending <= 1'b0;
    end else begin
      fifo_drop <= 1'b0;
      lb_drop <= 1'b0;
      slot_freed <= 1'b0;

      // a table change during the lookup or the wait for the tail repeats the lookup
      if (table_write && (state == SEQ_LOOKUP || state == SEQ_PEEK || state == SEQ_WAIT)) begin
        stale <= 1'b1;
      end

      case (state)
        SEQ_IDLE: begin
          if (job_take) begin
            current <= job;
            requested <= '0;
            received <= '0;
            vc_hit <= 1'b0;
            vp_hit <= 1'b0;
            terminate <= 1'b0;
            stale <= 1'b0;
            state <= SEQ_LOOKUP;
          end
        end

        SEQ_PEEK: begin
          if (ctx_grant) begin
            peek_pending <= 1'b0;
          end
          if (ctx_data_valid) begin
            terminate <= flow_ends;
            state <= SEQ_WAIT;
          end
        end

        SEQ_WAIT: begin
          if (stale) begin
            stale <= 1'b0;
            requested <= '0;
            received <= '0;
            vc_hit <= 1'b0;
            vp_hit <= 1'b0;
            terminate <= 1'b0;
            state <= SEQ_LOOKUP;
          end else if (tail_valid) begin
            payload <= tail;
            if (tail.cut || !port_up) begin
              state <= SEQ_IDLE;
            end else if (pass && !claim_ok) begin
              fifo_drop <= 1'b1;
              state <= SEQ_IDLE;
            end else begin
              slot_freed <= !pass;
              state <= SEQ_SELECT;
            end
          end
        end

        SEQ_LOOKUP: begin
          if (lut_grant) begin
            requested <= requested + 3'd1;
          end
          if (lut_data_valid) begin
            received <= received + 3'd1;
            if (received[1] == 1'b0) begin
              if (lut_read_data == vc_key) begin
                vc_hit <= 1'b1;
                vc_conn <= {vc_set, received[0]};
              end
            end else begin
              if (lut_read_data == vp_key) begin
                vp_hit <= 1'b1;
                vp_conn <= {vp_set, received[0]};
              end
            end
            if (received == 3'd3) begin
              if (f5_cell && vc_hit || f4_cell && (vp_hit || lut_read_data == vp_key)) begin
                peek_pending <= 1'b1;
                state <= SEQ_PEEK;
              end else begin
                state <= SEQ_WAIT;
              end
            end
          end
        end

        SEQ_SELECT: begin
          ctx_pending <= 1'b1;
          ctx_done <= 1'b0;
          pm0_done <= 1'b0;
          check_needed <= 1'b0;
          if (vc_active && !target) begin
            state <= SEQ_TARGET;
            pm0_pending <= !current.header.pti[2] && !f5_cell
                           || f5_cell && oam_type == OAM_FPM && payload.crc_ok;
          end else if (vp_active) begin
            target <= 1'b1;
            state <= SEQ_TARGET;
            pm0_pending <= !current.header.pti[2] && !f4_cell
                           || f4_cell && oam_type == OAM_FPM && payload.crc_ok;
          end else begin
            state <= SEQ_FINISH;
          end
        end

        SEQ_TARGET: begin
          if (ctx_grant) begin
            ctx_pending <= 1'b0;
          end
          if (pm0_grant) begin
            pm0_pending <= 1'b0;
          end
          if (ctx_data_valid) begin
            ctx_done <= 1'b1;
            if (role == ROLE_OAM) begin
              terminate <= flow_ends;
            end
            lb_drop <= turnaround && !cross_free;
          end
          if (pm0_data_valid) begin
            pm0_done <= 1'b1;
            if (fpm_cell && block[59]) begin
              check_needed <= block[60];
              check_sent <= payload.oam[31:16] - block[47:32];
              check_count <= block[31:16];
              check_bip_bad <= block[15:0] != payload.oam[15:0];
            end
          end
          if ((ctx_done || ctx_data_valid) && (!pm0_needed || pm0_done || pm0_data_valid)) begin
            if (pm0_data_valid ? (fpm_cell && block[59] && block[60]) : check_needed) begin
              state <= SEQ_PREPARE;
            end else if (!target) begin
              state <= SEQ_SELECT;
              target <= 1'b1;
              if (!vp_active) begin
                state <= SEQ_FINISH;
              end
            end else begin
              state <= SEQ_FINISH;
            end
          end
        end

        SEQ_PREPARE: begin
          lost <= '0;
          misinserted <= '0;
          errored <= 1'b0;
          if (check_sent > check_count) begin
            lost <= check_sent - check_count;
          end else if (check_count > check_sent) begin
            misinserted <= check_count - check_sent;
          end else begin
            errored <= check_bip_bad;
          end
          totals_pending <= 1'b1;
          state <= SEQ_TOTALS;
        end

        SEQ_TOTALS: begin
          if (pm1_grant) begin
            totals_pending <= 1'b0;
          end
          if (pm1_data_valid) begin
            if (!target && vp_active) begin
              target <= 1'b1;
              state <= SEQ_SELECT;
            end else begin
              state <= SEQ_FINISH;
            end
          end
        end

        default: begin
          target <= 1'b0;
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

endmodule
