module oam_direction
  import oam_pkg::*;
  import direction_pkg::*;
#(
  parameter bit DIR = 1'b0
) (
  input  logic clk,
  input  logic root_clk,
  output logic root_enable,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ingress_pending,
  input  logic [7:0] in_byte,
  input  logic in_soc,
  input  logic in_valid,
  input  stage_position_t in_position,
  input  logic in_port_up,
  output logic handoff_start,
  output stage_position_t handoff_position,
  input  logic handoff_valid,
  input  logic [WORD_BITS-1:0] handoff_word,
  input  logic [15:0] handoff_data,
  output logic [7:0] out_byte,
  output logic out_soc,
  output logic out_valid,
  input  logic out_ready,
  input  logic out_port_up,
  input  bank_req_t bank_req,
  input  logic bank_req_valid,
  output logic bank_req_ready,
  output bank_rsp_t bank_rsp,
  output logic bank_rsp_valid,
  output logic [7:0] cfg_byte,
  output logic [5:0] cfg_index,
  output logic cfg_valid,
  output logic cfg_abort,
  input  build_req_t rsp_req,
  input  logic rsp_valid,
  output logic rsp_ready,
  output alarm_event_t event_out,
  output logic event_valid,
  input  logic event_ready,
  output build_req_t cross_out,
  output logic cross_out_valid,
  input  logic cross_out_ready,
  input  build_req_t cross_in,
  input  logic cross_in_valid,
  output logic cross_in_ready,
  input  logic [1:0] hash_sel,
  input  logic [15:0] tick_slots,
  output logic fifo_drop,
  output logic crc_error,
  output logic runt,
  output logic reserved_drop,
  output logic scan_overrun,
  output logic [7:0] tick,
  output logic lb_drop,
  output logic cell_in,
  output logic cell_out,
  output logic fifo_hold,
  input  logic clear_start,
  output logic clear_done,
  output logic idle,
  input  mbist_bus_t mbist,
  output logic mbist_fail
);

  // gated clocks
  logic path_clk;
  logic send_clk;
  logic lut_clk;
  logic ctx_clk;
  logic pm0_clk;
  logic pm1_clk;
  logic path_enable;
  logic send_enable;
  logic lut_enable;
  logic ctx_enable;
  logic pm0_enable;
  logic pm1_enable;

  // parser to sequencer
  cell_job_t job;
  logic job_valid;
  logic job_take;
  cell_tail_t tail;
  logic tail_valid;
  logic tail_take;
  logic parser_active;
  logic parser_freed;
  logic parser_tail_near;
  logic [7:0] parser_cfg_byte;
  logic [5:0] parser_cfg_index;
  logic parser_cfg_valid;
  logic parser_cfg_abort;

  // sequencer and fifo
  logic sequencer_active;
  logic sequencer_updating;
  logic claim_request;
  logic claim_ok;
  logic table_write;
  logic marker_request;
  marker_t marker;
  logic marker_ok;
  logic marker_busy;
  logic [3:0] cells;
  logic [3:0] free_slots;
  logic user_ready;
  logic user_start;
  logic [7:0] user_byte;
  logic user_byte_valid;
  logic user_byte_take;
  logic user_first_take;
  logic fpm_valid;
  build_req_t fpm_request;
  logic fpm_take;
  logic fifo_busy;
  logic sequencer_freed;
  logic sequencer_pulsing;
  logic sequencer_cross_load;
  build_req_t sequencer_cross_request;

  // bank requesters: 0 cell path, 1 configuration, 2 timer scan
  logic [2:0] lut_request;
  logic [2:0][8:0] lut_address;
  logic [2:0] lut_read;
  logic [2:0] lut_write;
  logic [2:0][31:0] lut_write_data;
  logic [2:0] lut_grant;
  logic [2:0] lut_data_valid;
  logic [31:0] lut_read_data;
  logic lut_busy;

  logic [2:0] ctx_request;
  logic [2:0][8:0] ctx_address;
  logic [2:0] ctx_read;
  logic [2:0] ctx_write;
  logic [2:0][63:0] ctx_write_data;
  logic [2:0] ctx_write_enable;
  logic [2:0] ctx_grant;
  logic [2:0] ctx_data_valid;
  logic [63:0] ctx_read_data;
  logic ctx_busy;

  logic [1:0] pm0_request;
  logic [1:0][8:0] pm0_address;
  logic [1:0] pm0_read;
  logic [1:0] pm0_write;
  logic [1:0][63:0] pm0_write_data;
  logic [1:0] pm0_write_enable;
  logic [1:0] pm0_grant;
  logic [1:0] pm0_data_valid;
  logic [63:0] pm0_read_data;
  logic pm0_busy;

  logic [1:0] pm1_request;
  logic [1:0][8:0] pm1_address;
  logic [1:0] pm1_read;
  logic [1:0] pm1_write;
  logic [1:0][63:0] pm1_write_data;
  logic [1:0] pm1_write_enable;
  logic [1:0] pm1_grant;
  logic [1:0] pm1_data_valid;
  logic [63:0] pm1_read_data;
  logic pm1_busy;

  logic [4:0] collar_fail;

  // configuration access
  logic access_active;
  logic [8:0] access_address;
  logic access_lut_request;
  logic access_ctx_request;
  logic change_hold;
  logic change_settling;
  logic access_cross_load;
  build_req_t access_cross_request;

  // timer scan
  logic cc_load;
  cell_header_t cc_load_header;
  logic scan_cross_load;
  build_req_t scan_cross_request;
  logic event_load;
  alarm_event_t event_data;

  // cells waiting for the builder
  logic cc_valid;
  cell_header_t cc_header;
  logic cc_take;

  // table clear
  logic clear_hold;
  logic clear_active;
  logic [8:0] clear_address;
  logic banks_busy;

  logic send_busy;
  logic fifo_full_for_insert;
  logic rsp_take;
  logic tail_busy;
  logic scan_burst;
  logic [1:0] hold_state;

  // A table change may meet a cell that waits for its tail, which then repeats its lookup, but
  // never one whose banks are being updated.
  assign tail_busy = sequencer_updating || tail_valid;

  // root gate request
  // Every term is a register or an input, so the request is settled well ahead of the edge.
  assign root_enable = path_enable || send_enable || lut_enable || ctx_enable || pm0_enable || pm1_enable
                       || ingress_pending || handoff_valid || scan_burst || cross_in_valid || cross_out_valid
                       || cc_valid || event_valid || bank_req_valid || access_active || bank_rsp_valid
                       || (!DIR && rsp_valid) || clear_start || clear_hold || mbist.test || |hold_state;

  // clock gates, below the root gate
  assign path_enable = in_valid || parser_active || sequencer_active || job_valid || sequencer_pulsing || fifo_busy
                       || handoff_valid || mbist.test;
  assign send_enable = send_busy || fpm_valid || (!DIR && rsp_valid) || cross_in_valid || cc_valid || user_ready
                       || parser_freed || sequencer_freed || mbist.test;
  assign lut_enable = |lut_request || lut_busy || clear_hold || mbist.test;
  assign ctx_enable = |ctx_request || ctx_busy || clear_hold || mbist.test;
  assign pm0_enable = |pm0_request || pm0_busy || clear_hold || mbist.test;
  assign pm1_enable = |pm1_request || pm1_busy || clear_hold || mbist.test;

  clock_gate path_gate (.clk(root_clk), .enable(path_enable), .test_enable(test_mode), .gclk(path_clk));
  clock_gate send_gate (.clk(root_clk), .enable(send_enable), .test_enable(test_mode), .gclk(send_clk));
  clock_gate lut_gate (.clk(root_clk), .enable(lut_enable), .test_enable(test_mode), .gclk(lut_clk));
  clock_gate ctx_gate (.clk(root_clk), .enable(ctx_enable), .test_enable(test_mode), .gclk(ctx_clk));
  clock_gate pm0_gate (.clk(root_clk), .enable(pm0_enable), .test_enable(test_mode), .gclk(pm0_clk));
  clock_gate pm1_gate (.clk(root_clk), .enable(pm1_enable), .test_enable(test_mode), .gclk(pm1_clk));

  // header parser
  cell_parser #(.DIR(DIR)) parser (
    .clk(path_clk),
    .rst_n(rst_n),
    .enable(clear_done),
    .in_byte(in_byte),
    .in_soc(in_soc),
    .in_valid(in_valid),
    .in_position(in_position),
    .in_port_up(in_port_up),
    .job(job),
    .job_valid(job_valid),
    .job_take(job_take),
    .tail(tail),
    .tail_valid(tail_valid),
    .tail_take(tail_take),
    .tail_wait(change_settling),
    .cfg_byte(parser_cfg_byte),
    .cfg_index(parser_cfg_index),
    .cfg_valid(parser_cfg_valid),
    .cfg_abort(parser_cfg_abort),
    .crc_error(crc_error),
    .runt(runt),
    .reserved_drop(reserved_drop),
    .cell_in(cell_in),
    .slot_freed(parser_freed),
    .tail_near(parser_tail_near),
    .active(parser_active)
  );

  generate
    if (DIR) begin : g_config
      assign cfg_byte = parser_cfg_byte;
      assign cfg_index = parser_cfg_index;
      assign cfg_valid = parser_cfg_valid;
      assign cfg_abort = parser_cfg_abort;
    end else begin : g_no_config
      assign cfg_byte = '0;
      assign cfg_index = '0;
      assign cfg_valid = 1'b0;
      assign cfg_abort = 1'b0;
    end
  endgenerate

  // cell path through the banks
  cell_sequencer sequencer (
    .clk(path_clk),
    .rst_n(rst_n),
    .job(job),
    .job_valid(job_valid),
    .job_take(job_take),
    .tail(tail),
    .tail_valid(tail_valid),
    .tail_take(tail_take),
    .port_up(in_port_up),
    .table_write(table_write),
    .active(sequencer_active),
    .updating(sequencer_updating),
    .hash_sel(hash_sel),
    .tick(tick),
    .lut_request(lut_request[0]),
    .lut_address(lut_address[0]),
    .lut_grant(lut_grant[0]),
    .lut_data_valid(lut_data_valid[0]),
    .lut_read_data(lut_read_data),
    .ctx_request(ctx_request[0]),
    .ctx_address(ctx_address[0]),
    .ctx_write_op(ctx_write[0]),
    .ctx_grant(ctx_grant[0]),
    .ctx_data_valid(ctx_data_valid[0]),
    .ctx_read_data(ctx_read_data),
    .ctx_write_data(ctx_write_data[0]),
    .ctx_write_enable(ctx_write_enable[0]),
    .pm0_request(pm0_request[0]),
    .pm0_grant(pm0_grant[0]),
    .pm0_data_valid(pm0_data_valid[0]),
    .pm0_read_data(pm0_read_data),
    .pm0_write_data(pm0_write_data[0]),
    .pm0_write_enable(pm0_write_enable[0]),
    .pm1_request(pm1_request[0]),
    .pm1_grant(pm1_grant[0]),
    .pm1_data_valid(pm1_data_valid[0]),
    .pm1_read_data(pm1_read_data),
    .pm1_write_data(pm1_write_data[0]),
    .claim_request(claim_request),
    .claim_position(handoff_position),
    .claim_ok(claim_ok),
    .fifo_drop(fifo_drop),
    .marker_request(marker_request),
    .marker(marker),
    .marker_ok(marker_ok),
    .marker_busy(marker_busy),
    .cross_free(!cross_out_valid),
    .cross_load(sequencer_cross_load),
    .cross_request(sequencer_cross_request),
    .lb_drop(lb_drop),
    .slot_freed(sequencer_freed),
    .pulsing(sequencer_pulsing)
  );

  assign lut_read[0] = 1'b1;
  assign lut_write[0] = 1'b0;
  assign lut_write_data[0] = '0;
  assign ctx_read[0] = 1'b1;
  assign pm0_address[0] = ctx_address[0];
  assign pm0_read[0] = 1'b1;
  assign pm0_write[0] = 1'b1;
  assign pm1_address[0] = ctx_address[0];
  assign pm1_read[0] = 1'b1;
  assign pm1_write[0] = 1'b1;
  assign pm1_write_enable[0] = 1'b1;

  // user-cell fifo
  assign handoff_start = claim_request && claim_ok;
  assign table_write = (lut_grant[1] && lut_write[1]) || (ctx_grant[1] && ctx_write[1]);

  user_fifo #(.DIR(DIR)) fifo (
    .clk(path_clk),
    .rst_n(rst_n),
    .claim_request(claim_request),
    .claim_waiting(tail_valid),
    .claim_ok(claim_ok),
    .write_valid(handoff_valid),
    .write_word(handoff_word),
    .write_data(handoff_data),
    .marker_request(marker_request),
    .marker(marker),
    .marker_ok(marker_ok),
    .marker_busy(marker_busy),
    .cells(cells),
    .free_slots(free_slots),
    .user_ready(user_ready),
    .user_start(user_start),
    .user_byte(user_byte),
    .user_byte_valid(user_byte_valid),
    .user_byte_take(user_byte_take),
    .user_first_take(user_first_take),
    .fpm_valid(fpm_valid),
    .fpm_request(fpm_request),
    .fpm_take(fpm_take),
    .busy(fifo_busy),
    .mbist(mbist),
    .mbist_fail(collar_fail[4])
  );

  // configuration handler access
  table_access access (
    .clk(root_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .bank_req(bank_req),
    .bank_req_valid(bank_req_valid),
    .bank_req_ready(bank_req_ready),
    .bank_rsp(bank_rsp),
    .bank_rsp_valid(bank_rsp_valid),
    .tail_busy(tail_busy),
    .hash_sel(hash_sel),
    .tick(tick),
    .lut_request(access_lut_request),
    .lut_address(lut_address[1]),
    .lut_write(lut_write[1]),
    .lut_write_data(lut_write_data[1]),
    .lut_grant(lut_grant[1]),
    .lut_data_valid(lut_data_valid[1]),
    .lut_read_data(lut_read_data),
    .ctx_request(access_ctx_request),
    .ctx_read(ctx_read[1]),
    .ctx_write(ctx_write[1]),
    .ctx_write_data(ctx_write_data[1]),
    .ctx_write_enable(ctx_write_enable[1]),
    .ctx_grant(ctx_grant[1]),
    .ctx_data_valid(ctx_data_valid[1]),
    .ctx_read_data(ctx_read_data),
    .pm0_request(pm0_request[1]),
    .pm0_read(pm0_read[1]),
    .pm0_write(pm0_write[1]),
    .pm0_write_data(pm0_write_data[1]),
    .pm0_grant(pm0_grant[1]),
    .pm0_data_valid(pm0_data_valid[1]),
    .pm0_read_data(pm0_read_data),
    .pm1_request(pm1_request[1]),
    .pm1_read(pm1_read[1]),
    .pm1_write(pm1_write[1]),
    .pm1_grant(pm1_grant[1]),
    .pm1_data_valid(pm1_data_valid[1]),
    .pm1_read_data(pm1_read_data),
    .address(access_address),
    .cross_free(!cross_out_valid),
    .cross_load(access_cross_load),
    .cross_request(access_cross_request),
    .active(access_active)
  );

  // table changes held off near a cell's tail
  // Their requests wait until the decision has been taken, so the decision
  // never waits for a repeated lookup.
  // A cell that stops near its tail holds them for PAUSE_CYCLES only. After
  // that many cycles with nothing on its way from the port, one change may
  // pass, and the count starts again behind it, so its repeated lookup has
  // ended long before the next. Any byte of the cell at the port ends the
  // release before that byte can reach the parser. The cell's tail is kept
  // back for SETTLE_CYCLES after a change that passed it, which covers the
  // repeated lookup and peek if the rest of the cell was already on its way.
  localparam int PAUSE_CYCLES = 80;
  localparam int SETTLE_CYCLES = 16;
  logic [6:0] pause_count;
  logic pause_release;
  logic [4:0] settle_count;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_count <= '0;
    end else if (!parser_tail_near || ingress_pending || table_write) begin
      pause_count <= '0;
    end else if (!pause_release) begin
      pause_count <= pause_count + 1'b1;
    end
  end

  assign pause_release = pause_count == 7'(PAUSE_CYCLES) && !ingress_pending;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (table_write && pause_release) begin
      settle_count <= 5'(SETTLE_CYCLES);
    end else if (change_settling) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign change_settling = settle_count != '0;
  assign change_hold = (parser_tail_near && !pause_release) || tail_valid;
  assign lut_request[1] = access_lut_request && !(lut_write[1] && change_hold);
  assign ctx_request[1] = access_ctx_request && !(ctx_write[1] && change_hold);

  assign lut_read[1] = !lut_write[1];
  assign ctx_address[1] = access_address;
  assign pm0_address[1] = access_address;
  assign pm0_write_enable[1] = 1'b1;
  assign pm1_address[1] = access_address;
  assign pm1_write_data[1] = '0;
  assign pm1_write_enable[1] = 1'b1;

  // timer scan
  timer_scan #(.DIR(DIR)) scan (
    .clk(clk),
    .root_clk(root_clk),
    .rst_n(rst_n),
    .tick_slots(tick_slots),
    .burst(scan_burst),
    .tick(tick),
    .lut_request(lut_request[2]),
    .lut_address(lut_address[2]),
    .lut_grant(lut_grant[2]),
    .lut_data_valid(lut_data_valid[2]),
    .lut_read_data(lut_read_data),
    .ctx_request(ctx_request[2]),
    .ctx_address(ctx_address[2]),
    .ctx_grant(ctx_grant[2]),
    .ctx_data_valid(ctx_data_valid[2]),
    .ctx_read_data(ctx_read_data),
    .ctx_write_data(ctx_write_data[2]),
    .ctx_write_enable(ctx_write_enable[2]),
    .cc_free(!cc_valid),
    .cc_load(cc_load),
    .cc_header(cc_load_header),
    .cross_free(!cross_out_valid),
    .cross_load(scan_cross_load),
    .cross_request(scan_cross_request),
    .event_free(!event_valid),
    .event_load(event_load),
    .event_data(event_data),
    .scan_overrun(scan_overrun)
  );

  assign lut_read[2] = 1'b1;
  assign lut_write[2] = 1'b0;
  assign lut_write_data[2] = '0;
  assign ctx_read[2] = 1'b1;
  assign ctx_write[2] = 1'b1;

  // bank engines
  bank_engine #(.DATA_BITS(32), .REQUESTERS(3)) lut (
    .clk(lut_clk),
    .rst_n(rst_n),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .request(lut_request),
    .address(lut_address),
    .read_op(lut_read),
    .write_op(lut_write),
    .write_data(lut_write_data),
    .write_enable(3'b111),
    .grant(lut_grant),
    .data_valid(lut_data_valid),
    .read_data(lut_read_data),
    .busy(lut_busy),
    .mbist(mbist),
    .mbist_fail(collar_fail[0])
  );

  bank_engine #(.DATA_BITS(64), .REQUESTERS(3)) ctx (
    .clk(ctx_clk),
    .rst_n(rst_n),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .request(ctx_request),
    .address(ctx_address),
    .read_op(ctx_read),
    .write_op(ctx_write),
    .write_data(ctx_write_data),
    .write_enable(ctx_write_enable),
    .grant(ctx_grant),
    .data_valid(ctx_data_valid),
    .read_data(ctx_read_data),
    .busy(ctx_busy),
    .mbist(mbist),
    .mbist_fail(collar_fail[1])
  );

  bank_engine #(.DATA_BITS(64), .REQUESTERS(2)) pm0 (
    .clk(pm0_clk),
    .rst_n(rst_n),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .request(pm0_request),
    .address(pm0_address),
    .read_op(pm0_read),
    .write_op(pm0_write),
    .write_data(pm0_write_data),
    .write_enable(pm0_write_enable),
    .grant(pm0_grant),
    .data_valid(pm0_data_valid),
    .read_data(pm0_read_data),
    .busy(pm0_busy),
    .mbist(mbist),
    .mbist_fail(collar_fail[2])
  );

  bank_engine #(.DATA_BITS(64), .REQUESTERS(2)) pm1 (
    .clk(pm1_clk),
    .rst_n(rst_n),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .request(pm1_request),
    .address(pm1_address),
    .read_op(pm1_read),
    .write_op(pm1_write),
    .write_data(pm1_write_data),
    .write_enable(pm1_write_enable),
    .grant(pm1_grant),
    .data_valid(pm1_data_valid),
    .read_data(pm1_read_data),
    .busy(pm1_busy),
    .mbist(mbist),
    .mbist_fail(collar_fail[3])
  );

  assign mbist_fail = |collar_fail;

  // table clear
  assign banks_busy = lut_busy || ctx_busy || pm0_busy || pm1_busy;

  table_clear clear (
    .clk(root_clk),
    .rst_n(rst_n),
    .clear_start(clear_start),
    .banks_busy(banks_busy),
    .clear_hold(clear_hold),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .clear_done(clear_done)
  );

  // builder and egress
  egress_select #(.DIR(DIR)) send (
    .clk(send_clk),
    .rst_n(rst_n),
    .over_limit(fifo_full_for_insert),
    .slot_freed({sequencer_freed, parser_freed}),
    .fpm_valid(fpm_valid),
    .fpm_request(fpm_request),
    .fpm_take(fpm_take),
    .rsp_valid(rsp_valid),
    .rsp_request(rsp_req),
    .rsp_take(rsp_take),
    .cross_valid(cross_in_valid),
    .cross_request(cross_in),
    .cross_take(cross_in_ready),
    .cc_valid(cc_valid),
    .cc_header(cc_header),
    .cc_take(cc_take),
    .user_ready(user_ready),
    .user_start(user_start),
    .user_byte(user_byte),
    .user_byte_valid(user_byte_valid),
    .user_byte_take(user_byte_take),
    .user_first_take(user_first_take),
    .out_byte(out_byte),
    .out_soc(out_soc),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_port_up(out_port_up),
    .cell_out(cell_out),
    .busy(send_busy)
  );

  assign rsp_ready = DIR ? 1'b0 : rsp_take;

  // requests waiting for a builder, alarm events
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_full_for_insert <= 1'b0;
      cc_valid <= 1'b0;
      cc_header <= '0;
      cross_out_valid <= 1'b0;
      cross_out <= '0;
      event_valid <= 1'b0;
      event_out <= '0;
    end else begin
      // The insertion rule reads the occupancy a cycle late, to keep the fifo count off the
      // handshake paths toward the configuration handler and the other direction.
      fifo_full_for_insert <= !DIR && cells >= 4'(RX_INSERT_LIMIT);
      if (cc_take) begin
        cc_valid <= 1'b0;
      end
      if (cc_load) begin
        cc_valid <= 1'b1;
        cc_header <= cc_load_header;
      end
      if (cross_out_ready) begin
        cross_out_valid <= 1'b0;
      end
      // The request is captured in every write cycle of the context bank while the register is
      // free, and only the valid bit waits for the late load decision.
      if (sequencer_cross_load || access_cross_load || scan_cross_load) begin
        cross_out_valid <= 1'b1;
      end
      if (!cross_out_valid && |ctx_data_valid) begin
        cross_out <= ctx_data_valid[0] ? sequencer_cross_request
                   : ctx_data_valid[1] ? access_cross_request : scan_cross_request;
      end
      if (event_ready) begin
        event_valid <= 1'b0;
      end
      if (event_load) begin
        event_valid <= 1'b1;
        event_out <= event_data;
      end
    end
  end

  // atx hold, at most 64 slots at a time
  // Ready falls as soon as the fifo holds a third place, because a place is claimed only at the
  // hand-off and the cell being staged and one already started must still find room.
  generate
    if (DIR) begin : g_hold
      logic [12:0] hold_cycles;
      logic hold_expired;
      logic want_hold;

      assign want_hold = cells > 4'd2;

      always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_cycles <= '0;
          hold_expired <= 1'b0;
        end else if (!want_hold) begin
          hold_cycles <= '0;
          hold_expired <= 1'b0;
        end else if (!hold_expired) begin
          hold_cycles <= hold_cycles + 13'd1;
          if (hold_cycles == 13'(HOLD_MAX_SLOTS * 159 / 2 - 1)) begin
            hold_expired <= 1'b1;
          end
        end
      end

      assign fifo_hold = !clear_done || (want_hold && !hold_expired);
      assign hold_state = {hold_cycles != '0, hold_expired};
    end else begin : g_no_hold
      assign fifo_hold = 1'b0;
      assign hold_state = '0;
    end
  endgenerate

  assign idle = !banks_busy && !(|lut_request) && !(|ctx_request) && !(|pm0_request) && !(|pm1_request)
                && !tail_busy && !access_active;

endmodule
