module config_response_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic response_push,
  input  logic [87:0] response,
  output logic response_drop,
  input  oam_pkg::alarm_event_t rx_event,
  input  logic rx_event_valid,
  output logic rx_event_ready,
  input  oam_pkg::alarm_event_t tx_event,
  input  logic tx_event_valid,
  output logic tx_event_ready,
  input  logic [7:0] tick,
  output oam_pkg::build_req_t rsp_req,
  output logic rsp_valid,
  input  logic rsp_ready
);

  logic [87:0] entry [2];
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;
  logic turn;
  logic event_room;
  logic rx_take;
  logic tx_take;
  logic event_push;
  logic response_take;
  logic push;
  logic pop;
  oam_pkg::alarm_event_t alarm;
  logic [87:0] event_bytes;
  logic [87:0] write_bytes;

  // admission
  // An event is taken only into an empty queue. Once the event ahead has left, a response may
  // still be waiting for the builder, and an event beside it would leave the next response no
  // place. When both directions offer an event, the one not taken last goes first.
  assign event_room = !response_push && count == 2'd0;
  assign rx_event_ready = event_room && !(tx_event_valid && turn);
  assign tx_event_ready = event_room && !(rx_event_valid && !turn);
  assign rx_take = rx_event_valid && rx_event_ready;
  assign tx_take = tx_event_valid && tx_event_ready;
  assign event_push = rx_take || tx_take;

  assign pop = rsp_valid && rsp_ready;
  assign response_take = response_push && (count != 2'd2 || pop);
  assign response_drop = response_push && !response_take;
  assign push = response_take || event_push;

  // event cell bytes 0 to 10, byte 5 the tick of report
  assign alarm = tx_take ? tx_event : rx_event;
  assign event_bytes = {oam_pkg::EVT_CODE, 8'h00, 3'b000, alarm.direction, alarm.kind, 7'b0, alarm.conn, tick, 40'b0};
  assign write_bytes = response_take ? response : event_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= '0;
      turn <= 1'b0;
    end else begin
      if (rx_take) begin
        turn <= 1'b1;
      end else if (tx_take) begin
        turn <= 1'b0;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic entry_clk;
    logic [87:0] entry_q;

    clock_gate entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 1'(k)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_bytes;
      end
    end

    assign entry[k] = entry_q;
  end

  // cell to the receive builder
  assign rsp_valid = count != 2'd0;
  assign rsp_req.header.vpi = oam_pkg::CFG_VPI;
  assign rsp_req.header.vci = oam_pkg::CFG_VCI;
  assign rsp_req.header.pti = 3'b000;
  assign rsp_req.header.clp = 1'b0;
  assign rsp_req.head = {entry[read_pointer], oam_pkg::FILL_BYTE};

endmodule
