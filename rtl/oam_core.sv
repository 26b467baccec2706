module oam_core (
  input  logic clk,
  input  logic rst_n,
  input  logic frx_clk,
  input  logic [7:0] frx_data,
  input  logic frx_soc,
  input  logic frx_valid,
  output logic ftx_clk,
  output logic [7:0] ftx_data,
  output logic ftx_soc,
  output logic ftx_valid,
  input  logic ftx_ready,
  input  logic atx_clk,
  input  logic [7:0] atx_data,
  input  logic atx_soc,
  input  logic atx_valid,
  output logic atx_ready,
  output logic arx_clk,
  output logic [7:0] arx_data,
  output logic arx_soc,
  output logic arx_valid,
  input  logic arx_ready,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail
);

  import oam_pkg::*;

  // port index order of the configuration handler
  localparam int FRX = 0;
  localparam int FTX = 1;
  localparam int ATX = 2;
  localparam int ARX = 3;

  logic core_rst_n;
  logic hold_rst_n;
  logic func_rst_n;
  logic [3:0] port_run;
  logic [3:0] port_rst_n;
  logic [3:0] port_reset;
  logic [3:0] port_up;

  logic frx_domain_clk;
  logic atx_domain_clk;

  logic rx_clk;
  logic tx_clk;
  logic cfg_clk;
  logic mbist_clk;
  logic rx_request;
  logic tx_request;
  logic cfg_request;
  logic mbist_request;
  logic rx_enable;
  logic tx_enable;
  logic cfg_enable;
  logic arx_busy;
  logic ftx_busy;

  logic mbist_start_sync;
  logic mbist_hold;
  mbist_bus_t mbist;
  logic clear_start;
  logic clear_done;
  logic rx_clear_done;
  logic tx_clear_done;
  logic rx_idle;
  logic tx_idle;
  logic rx_mbist_fail;
  logic tx_mbist_fail;

  logic [7:0] rx_in_byte;
  logic rx_in_soc;
  logic rx_in_valid;
  stage_position_t rx_in_position;
  logic rx_pending;
  logic rx_handoff_start;
  stage_position_t rx_handoff_position;
  logic rx_handoff_valid;
  logic [4:0] rx_handoff_word;
  logic [15:0] rx_handoff_data;
  logic [7:0] rx_out_byte;
  logic rx_out_soc;
  logic rx_out_valid;
  logic rx_out_ready;
  logic [7:0] tx_in_byte;
  logic tx_in_soc;
  logic tx_in_valid;
  stage_position_t tx_in_position;
  logic tx_pending;
  logic tx_handoff_start;
  stage_position_t tx_handoff_position;
  logic tx_handoff_valid;
  logic [4:0] tx_handoff_word;
  logic [15:0] tx_handoff_data;
  logic [7:0] tx_out_byte;
  logic tx_out_soc;
  logic tx_out_valid;
  logic tx_out_ready;
  logic tx_fifo_hold;

  bank_req_t bank_req;
  logic [1:0] bank_req_valid;
  logic [1:0] bank_req_ready;
  bank_rsp_t rx_bank_rsp;
  logic rx_bank_rsp_valid;
  bank_rsp_t tx_bank_rsp;
  logic tx_bank_rsp_valid;

  logic [7:0] cfg_byte;
  logic [5:0] cfg_index;
  logic cfg_valid;
  logic cfg_abort;
  build_req_t rsp_req;
  logic rsp_valid;
  logic rsp_ready;
  alarm_event_t rx_event;
  logic rx_event_valid;
  logic rx_event_ready;
  alarm_event_t tx_event;
  logic tx_event_valid;
  logic tx_event_ready;
  build_req_t rx_to_tx;
  logic rx_to_tx_valid;
  logic rx_to_tx_ready;
  build_req_t tx_to_rx;
  logic tx_to_rx_valid;
  logic tx_to_rx_ready;

  logic [1:0] hash_sel;
  logic [15:0] tick_slots;
  logic [1:0] fifo_drop;
  logic [1:0] crc_error;
  logic [1:0] runt;
  logic [1:0] scan_overrun;
  logic [7:0] rx_tick;
  logic [1:0] lb_drop;
  logic [1:0] cell_in;
  logic [1:0] cell_out;
  logic rx_reserved_drop;

  // scan is stitched in the layout
  assign scan_out = 4'b0000;

  // root gates
  // Every other gate of the core clock hangs below one of these three. A
  // waiting response or alarm event holds the receive gate open until the
  // receive builder has loaded its cell into the arx egress. The gates also
  // open in the functional reset, so that the registers below them take
  // their reset values even in a simulation that starts with reset low.
  assign rx_enable = rx_request || rsp_valid || rx_event_valid || tx_event_valid || bank_req_valid[0] || arx_busy
                     || !func_rst_n;
  assign tx_enable = tx_request || tx_event_valid || bank_req_valid[1] || ftx_busy || !func_rst_n;
  assign cfg_enable = cfg_request || mbist_request || !func_rst_n;

  clock_gate rx_root_gate (
    .clk(clk),
    .enable(rx_enable),
    .test_enable(test_mode),
    .gclk(rx_clk)
  );

  clock_gate tx_root_gate (
    .clk(clk),
    .enable(tx_enable),
    .test_enable(test_mode),
    .gclk(tx_clk)
  );

  clock_gate cfg_root_gate (
    .clk(clk),
    .enable(cfg_enable),
    .test_enable(test_mode),
    .gclk(cfg_clk)
  );

  // chip reset
  reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // functional reset, also held by memory bist
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_rst_n <= 1'b0;
    end else begin
      hold_rst_n <= !mbist_hold;
    end
  end

  reset_mux func_reset_mux (
    .functional_rst_n(hold_rst_n),
    .test_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(func_rst_n)
  );

  // port resets
  // Every port stays in reset through its own reset command and until the
  // table clear has ended, so no port takes a cell into stale tables.
  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      port_run <= '0;
    end else begin
      port_run <= ~port_reset & {4{clear_done}};
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port_reset_mux
    reset_mux port_reset_mux (
      .functional_rst_n(port_run[port]),
      .test_rst_n(core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(port_rst_n[port])
    );
  end

  // receive clocks, taken from clk in test mode
  clock_mux frx_clock_mux (
    .clk0(frx_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(frx_domain_clk)
  );

  clock_mux atx_clock_mux (
    .clk0(atx_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(atx_domain_clk)
  );

  // ports
  port_ingress frx_ingress (
    .port_clk(frx_domain_clk),
    .port_data(frx_data),
    .port_soc(frx_soc),
    .port_valid(frx_valid),
    .clk(clk),
    .root_clk(rx_clk),
    .core_rst_n(func_rst_n),
    .rst_n(port_rst_n[FRX]),
    .test_mode(test_mode),
    .hold(1'b0),
    .ready(),
    .out_byte(rx_in_byte),
    .out_soc(rx_in_soc),
    .out_valid(rx_in_valid),
    .pending(rx_pending),
    .out_position(rx_in_position),
    .handoff_start(rx_handoff_start),
    .handoff_position(rx_handoff_position),
    .handoff_valid(rx_handoff_valid),
    .handoff_word(rx_handoff_word),
    .handoff_data(rx_handoff_data),
    .port_up(port_up[FRX])
  );

  port_ingress atx_ingress (
    .port_clk(atx_domain_clk),
    .port_data(atx_data),
    .port_soc(atx_soc),
    .port_valid(atx_valid),
    .clk(clk),
    .root_clk(tx_clk),
    .core_rst_n(func_rst_n),
    .rst_n(port_rst_n[ATX]),
    .test_mode(test_mode),
    .hold(tx_fifo_hold),
    .ready(atx_ready),
    .out_byte(tx_in_byte),
    .out_soc(tx_in_soc),
    .out_valid(tx_in_valid),
    .pending(tx_pending),
    .out_position(tx_in_position),
    .handoff_start(tx_handoff_start),
    .handoff_position(tx_handoff_position),
    .handoff_valid(tx_handoff_valid),
    .handoff_word(tx_handoff_word),
    .handoff_data(tx_handoff_data),
    .port_up(port_up[ATX])
  );

  port_egress arx_egress (
    .clk(clk),
    .load_clk(rx_clk),
    .rst_n(port_rst_n[ARX]),
    .chip_rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_byte(rx_out_byte),
    .in_soc(rx_out_soc),
    .in_valid(rx_out_valid),
    .in_ready(rx_out_ready),
    .port_up(port_up[ARX]),
    .port_clk(arx_clk),
    .port_data(arx_data),
    .port_soc(arx_soc),
    .port_valid(arx_valid),
    .port_ready(arx_ready),
    .busy(arx_busy)
  );

  port_egress ftx_egress (
    .clk(clk),
    .load_clk(tx_clk),
    .rst_n(port_rst_n[FTX]),
    .chip_rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_byte(tx_out_byte),
    .in_soc(tx_out_soc),
    .in_valid(tx_out_valid),
    .in_ready(tx_out_ready),
    .port_up(port_up[FTX]),
    .port_clk(ftx_clk),
    .port_data(ftx_data),
    .port_soc(ftx_soc),
    .port_valid(ftx_valid),
    .port_ready(ftx_ready),
    .busy(ftx_busy)
  );

  // directions
  oam_direction #(
    .DIR(1'b0)
  ) rx (
    .clk(clk),
    .root_clk(rx_clk),
    .root_enable(rx_request),
    .ingress_pending(rx_pending),
    .in_position(rx_in_position),
    .handoff_start(rx_handoff_start),
    .handoff_position(rx_handoff_position),
    .handoff_valid(rx_handoff_valid),
    .handoff_word(rx_handoff_word),
    .handoff_data(rx_handoff_data),
    .rst_n(func_rst_n),
    .test_mode(test_mode),
    .in_byte(rx_in_byte),
    .in_soc(rx_in_soc),
    .in_valid(rx_in_valid),
    .in_port_up(port_up[FRX]),
    .out_byte(rx_out_byte),
    .out_soc(rx_out_soc),
    .out_valid(rx_out_valid),
    .out_ready(rx_out_ready),
    .out_port_up(port_up[ARX]),
    .bank_req(bank_req),
    .bank_req_valid(bank_req_valid[0]),
    .bank_req_ready(bank_req_ready[0]),
    .bank_rsp(rx_bank_rsp),
    .bank_rsp_valid(rx_bank_rsp_valid),
    .cfg_byte(),
    .cfg_index(),
    .cfg_valid(),
    .cfg_abort(),
    .rsp_req(rsp_req),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .event_out(rx_event),
    .event_valid(rx_event_valid),
    .event_ready(rx_event_ready),
    .cross_out(rx_to_tx),
    .cross_out_valid(rx_to_tx_valid),
    .cross_out_ready(rx_to_tx_ready),
    .cross_in(tx_to_rx),
    .cross_in_valid(tx_to_rx_valid),
    .cross_in_ready(tx_to_rx_ready),
    .hash_sel(hash_sel),
    .tick_slots(tick_slots),
    .fifo_drop(fifo_drop[0]),
    .crc_error(crc_error[0]),
    .runt(runt[0]),
    .reserved_drop(rx_reserved_drop),
    .scan_overrun(scan_overrun[0]),
    .tick(rx_tick),
    .lb_drop(lb_drop[0]),
    .cell_in(cell_in[0]),
    .cell_out(cell_out[0]),
    .fifo_hold(),
    .clear_start(clear_start),
    .clear_done(rx_clear_done),
    .idle(rx_idle),
    .mbist(mbist),
    .mbist_fail(rx_mbist_fail)
  );

  oam_direction #(
    .DIR(1'b1)
  ) tx (
    .clk(clk),
    .root_clk(tx_clk),
    .root_enable(tx_request),
    .ingress_pending(tx_pending),
    .in_position(tx_in_position),
    .handoff_start(tx_handoff_start),
    .handoff_position(tx_handoff_position),
    .handoff_valid(tx_handoff_valid),
    .handoff_word(tx_handoff_word),
    .handoff_data(tx_handoff_data),
    .rst_n(func_rst_n),
    .test_mode(test_mode),
    .in_byte(tx_in_byte),
    .in_soc(tx_in_soc),
    .in_valid(tx_in_valid),
    .in_port_up(port_up[ATX]),
    .out_byte(tx_out_byte),
    .out_soc(tx_out_soc),
    .out_valid(tx_out_valid),
    .out_ready(tx_out_ready),
    .out_port_up(port_up[FTX]),
    .bank_req(bank_req),
    .bank_req_valid(bank_req_valid[1]),
    .bank_req_ready(bank_req_ready[1]),
    .bank_rsp(tx_bank_rsp),
    .bank_rsp_valid(tx_bank_rsp_valid),
    .cfg_byte(cfg_byte),
    .cfg_index(cfg_index),
    .cfg_valid(cfg_valid),
    .cfg_abort(cfg_abort),
    .rsp_req('0),
    .rsp_valid(1'b0),
    .rsp_ready(),
    .event_out(tx_event),
    .event_valid(tx_event_valid),
    .event_ready(tx_event_ready),
    .cross_out(tx_to_rx),
    .cross_out_valid(tx_to_rx_valid),
    .cross_out_ready(tx_to_rx_ready),
    .cross_in(rx_to_tx),
    .cross_in_valid(rx_to_tx_valid),
    .cross_in_ready(rx_to_tx_ready),
    .hash_sel(hash_sel),
    .tick_slots(tick_slots),
    .fifo_drop(fifo_drop[1]),
    .crc_error(crc_error[1]),
    .runt(runt[1]),
    .reserved_drop(),
    .scan_overrun(scan_overrun[1]),
    .tick(),
    .lb_drop(lb_drop[1]),
    .cell_in(cell_in[1]),
    .cell_out(cell_out[1]),
    .fifo_hold(tx_fifo_hold),
    .clear_start(clear_start),
    .clear_done(tx_clear_done),
    .idle(tx_idle),
    .mbist(mbist),
    .mbist_fail(tx_mbist_fail)
  );

  assign clear_done = rx_clear_done && tx_clear_done;

  // configuration
  config_handler configuration (
    .clk(clk),
    .gated_clk(cfg_clk),
    .rst_n(func_rst_n),
    .test_mode(test_mode),
    .clock_request(cfg_request),
    .cfg_byte(cfg_byte),
    .cfg_index(cfg_index),
    .cfg_valid(cfg_valid),
    .cfg_abort(cfg_abort),
    .bank_req(bank_req),
    .bank_req_valid(bank_req_valid),
    .bank_req_ready(bank_req_ready),
    .rx_bank_rsp(rx_bank_rsp),
    .rx_bank_rsp_valid(rx_bank_rsp_valid),
    .tx_bank_rsp(tx_bank_rsp),
    .tx_bank_rsp_valid(tx_bank_rsp_valid),
    .rsp_req(rsp_req),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rx_event(rx_event),
    .rx_event_valid(rx_event_valid),
    .rx_event_ready(rx_event_ready),
    .tx_event(tx_event),
    .tx_event_valid(tx_event_valid),
    .tx_event_ready(tx_event_ready),
    .tick(rx_tick),
    .fifo_drop(fifo_drop),
    .crc_error(crc_error),
    .runt(runt),
    .scan_overrun(scan_overrun),
    .lb_drop(lb_drop),
    .cell_in(cell_in),
    .cell_out(cell_out),
    .rx_reserved_drop(rx_reserved_drop),
    .hash_sel(hash_sel),
    .tick_slots(tick_slots),
    .port_reset(port_reset),
    .port_up(port_up),
    .clear_done(clear_done)
  );

  // memory bist
  sync_bit #(
    .STAGES(2)
  ) mbist_start_synchronizer (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(mbist_start),
    .q(mbist_start_sync)
  );

  // sequencer clock, open from a start until the run and its clear end
  clock_gate mbist_gate (
    .clk(cfg_clk),
    .enable(mbist_request || !core_rst_n),
    .test_enable(test_mode),
    .gclk(mbist_clk)
  );

  mbist_sequencer mbist_control (
    .clk(clk),
    .run_clk(mbist_clk),
    .rst_n(core_rst_n),
    .mbist_start_sync(mbist_start_sync),
    .running(mbist_request),
    .engines_idle(rx_idle && tx_idle),
    .mbist_hold(mbist_hold),
    .mbist(mbist),
    .collar_fail({8'h00, tx_mbist_fail, rx_mbist_fail}),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

endmodule
