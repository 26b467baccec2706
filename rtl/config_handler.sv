module config_handler (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clock_request,
  input  logic [7:0] cfg_byte,
  input  logic [5:0] cfg_index,
  input  logic cfg_valid,
  input  logic cfg_abort,
  output oam_pkg::bank_req_t bank_req,
  output logic [1:0] bank_req_valid,
  input  logic [1:0] bank_req_ready,
  input  oam_pkg::bank_rsp_t rx_bank_rsp,
  input  logic rx_bank_rsp_valid,
  input  oam_pkg::bank_rsp_t tx_bank_rsp,
  input  logic tx_bank_rsp_valid,
  output oam_pkg::build_req_t rsp_req,
  output logic rsp_valid,
  input  logic rsp_ready,
  input  oam_pkg::alarm_event_t rx_event,
  input  logic rx_event_valid,
  output logic rx_event_ready,
  input  oam_pkg::alarm_event_t tx_event,
  input  logic tx_event_valid,
  output logic tx_event_ready,
  input  logic [7:0] tick,
  input  logic [1:0] fifo_drop,
  input  logic [1:0] crc_error,
  input  logic [1:0] runt,
  input  logic [1:0] scan_overrun,
  input  logic [1:0] lb_drop,
  input  logic [1:0] cell_in,
  input  logic [1:0] cell_out,
  input  logic rx_reserved_drop,
  output logic [1:0] hash_sel,
  output logic [15:0] tick_slots,
  output logic [3:0] port_reset,
  input  logic [3:0] port_up,
  input  logic clear_done
);

  import oam_pkg::*;

  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_CONN_ADD = 8'h03;
  localparam logic [7:0] OP_CONN_DEL = 8'h04;
  localparam logic [7:0] OP_CTX_READ = 8'h05;
  localparam logic [7:0] OP_PM_READ = 8'h06;
  localparam logic [7:0] OP_CTX_SET = 8'h07;
  localparam logic [7:0] OP_LOOPBACK = 8'h08;
  localparam logic [7:0] OP_PORT_RESET = 8'h09;
  localparam logic [7:0] OP_PM_CLEAR = 8'h0a;

  // The port reset must cover the receive port's handshake, in which an
  // unfinished 27-cycle hand-off to the fifo ends before the reader resets.
  localparam int PULSE_CYCLES = 48;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REQUEST,
    WAIT,
    PULSE,
    RESPOND
  } state_e;

  state_e state;
  logic [71:0] head;
  logic command_waiting;
  logic command_drop;
  logic pop;
  logic [71:0] command;
  logic [7:0] opcode;
  logic [7:0] tag;
  logic [7:0] argument [2:8];
  logic direction;
  logic connection_ok;
  logic vpi_ok;
  logic roles_ok;
  logic bank_command;
  logic arguments_ok;
  bank_op_e bank_op;

  logic [31:0] read_data;
  logic read_ok;
  logic write_ok;
  logic register_write;
  logic counts_pending;

  bank_rsp_t bank_answer;
  logic bank_answer_valid;
  logic [7:0] status;
  logic [63:0] data;
  logic add_refused;
  logic response_push;
  logic response_drop;
  logic [5:0] pulse_count;

  logic command_clk;
  logic result_clk;
  logic result_load;

  // clock request
  assign clock_request = cfg_valid || cfg_abort || command_waiting || state != IDLE || rsp_valid
                         || rx_event_valid || tx_event_valid || counts_pending;

  // waiting commands
  config_command_queue command_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cfg_byte(cfg_byte),
    .cfg_index(cfg_index),
    .cfg_valid(cfg_valid),
    .cfg_abort(cfg_abort),
    .pop(pop),
    .head(head),
    .not_empty(command_waiting),
    .drop(command_drop)
  );

  // command fields
  assign opcode = command[71:64];
  assign tag = command[63:56];

  always_comb begin
    for (int i = 2; i <= 8; i++) begin
      argument[i] = command[(8-i)*8 +: 8];
    end
  end

  assign direction = argument[2][0];
  assign connection_ok = argument[3][7:1] == 7'd0;
  assign vpi_ok = argument[3][7:4] == 4'd0;

  // Bank 0 has one set of TUC, MCSN and open-block fields, so a connection
  // cannot be both block source and block sink.
  assign roles_ok = !(argument[8][2] && argument[8][3]);

  always_comb begin
    bank_command = 1'b1;
    arguments_ok = connection_ok;
    bank_op = BANK_CONN_DEL;
    case (opcode)
      OP_CONN_ADD: begin
        bank_op = BANK_CONN_ADD;
        arguments_ok = vpi_ok && roles_ok;
      end
      OP_CONN_DEL: bank_op = BANK_CONN_DEL;
      OP_CTX_READ: bank_op = BANK_CTX_READ;
      OP_PM_READ: bank_op = BANK_PM_READ;
      OP_CTX_SET: bank_op = BANK_CTX_SET;
      OP_LOOPBACK: bank_op = BANK_LB_START;
      OP_PM_CLEAR: bank_op = BANK_PM_CLEAR;
      default: bank_command = 1'b0;
    endcase
  end

  // bank request, held steady from the command register
  assign bank_req.op = bank_op;
  assign bank_req.vp = opcode == OP_CONN_ADD && argument[2][1];
  assign bank_req.vpi = {argument[3][3:0], argument[4]};
  assign bank_req.vci = bank_req.vp ? 16'd0 : {argument[5], argument[6]};
  assign bank_req.conn = {argument[3][0], argument[4]};
  assign bank_req.bank = argument[2][1];
  assign bank_req.ctx_settings = {1'b0, opcode == OP_CTX_SET ? argument[5][6:0] : argument[7][6:0]};
  assign bank_req.pm_settings = {4'b0, argument[8][3:0]};
  assign bank_req.tag = {argument[5], argument[6]};

  assign bank_answer = direction ? tx_bank_rsp : rx_bank_rsp;
  assign bank_answer_valid = direction ? tx_bank_rsp_valid : rx_bank_rsp_valid;

  // registers and counters
  assign register_write = state == DECODE && opcode == OP_REG_WRITE && write_ok;

  config_register_file register_file (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .address(argument[2]),
    .write(register_write),
    .write_data({argument[5], argument[6]}),
    .read_data(read_data),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .counts_pending(counts_pending),
    .fifo_drop(fifo_drop),
    .crc_error(crc_error),
    .runt(runt),
    .scan_overrun(scan_overrun),
    .lb_drop(lb_drop),
    .cell_in(cell_in),
    .cell_out(cell_out),
    .rx_reserved_drop(rx_reserved_drop),
    .response_drop(response_drop),
    .add_refused(add_refused),
    .command_drop(command_drop),
    .port_up(port_up),
    .clear_done(clear_done),
    .hash_sel(hash_sel),
    .tick_slots(tick_slots)
  );

  // execution, one command at a time
  assign pop = state == IDLE && command_waiting;
  assign response_push = state == RESPOND;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bank_req_valid <= '0;
      port_reset <= '0;
      pulse_count <= '0;
      add_refused <= 1'b0;
    end else begin
      add_refused <= 1'b0;

      case (state)
        IDLE: begin
          if (command_waiting) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= RESPOND;
          if (opcode == OP_PORT_RESET) begin
            port_reset <= argument[2][3:0];
            pulse_count <= '0;
            state <= PULSE;
          end else if (bank_command && arguments_ok) begin
            bank_req_valid[direction] <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (bank_req_ready[direction]) begin
            bank_req_valid <= '0;
            state <= WAIT;
          end
        end

        // the answer never comes in the cycle of the request handshake
        WAIT: begin
          if (bank_answer_valid) begin
            add_refused <= opcode == OP_CONN_ADD && bank_answer.status == ST_REFUSED && !bank_answer.data[0];
            state <= RESPOND;
          end
        end

        PULSE: begin
          pulse_count <= pulse_count + 6'd1;
          if (pulse_count == 6'(PULSE_CYCLES - 1)) begin
            port_reset <= '0;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command register
  clock_gate command_gate (
    .clk(gated_clk),
    .enable(pop),
    .test_enable(test_mode),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= head;
    end
  end

  // status and data of the response
  assign result_load = state == DECODE || (state == WAIT && bank_answer_valid);

  clock_gate result_gate (
    .clk(gated_clk),
    .enable(result_load),
    .test_enable(test_mode),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      data <= '0;
    end else if (state == DECODE) begin
      status <= ST_OK;
      data <= '0;
      if (opcode == OP_REG_WRITE) begin
        if (!write_ok) begin
          status <= ST_BAD_ARG;
        end
      end else if (opcode == OP_REG_READ) begin
        if (read_ok) begin
          data <= {read_data, 32'd0};
        end else begin
          status <= ST_BAD_ARG;
        end
      end else if (opcode != OP_PORT_RESET && !(bank_command && arguments_ok)) begin
        status <= ST_BAD_ARG;
      end
    end else if (state == WAIT && bank_answer_valid) begin
      status <= bank_answer.status;
      if (bank_answer.status == ST_OK) begin
        if (opcode == OP_CONN_ADD) begin
          data <= {7'd0, bank_answer.conn, 48'd0};
        end else if (opcode == OP_CTX_READ || opcode == OP_PM_READ) begin
          data <= bank_answer.data;
        end
      end
    end
  end

  // responses and alarm events
  config_response_queue response_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .response_push(response_push),
    .response({opcode | 8'h80, tag, status, data}),
    .response_drop(response_drop),
    .rx_event(rx_event),
    .rx_event_valid(rx_event_valid),
    .rx_event_ready(rx_event_ready),
    .tx_event(tx_event),
    .tx_event_valid(tx_event_valid),
    .tx_event_ready(tx_event_ready),
    .tick(tick),
    .rsp_req(rsp_req),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready)
  );

endmodule
