module table_access
  import oam_pkg::*;
  import direction_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  bank_req_t bank_req,
  input  logic bank_req_valid,
  output logic bank_req_ready,
  output bank_rsp_t bank_rsp,
  output logic bank_rsp_valid,
  input  logic tail_busy,
  input  logic [1:0] hash_sel,
  input  logic [7:0] tick,
  output logic lut_request,
  output logic [8:0] lut_address,
  output logic lut_write,
  output logic [31:0] lut_write_data,
  input  logic lut_grant,
  input  logic lut_data_valid,
  input  logic [31:0] lut_read_data,
  output logic ctx_request,
  output logic ctx_read,
  output logic ctx_write,
  output logic [63:0] ctx_write_data,
  output logic ctx_write_enable,
  input  logic ctx_grant,
  input  logic ctx_data_valid,
  input  logic [63:0] ctx_read_data,
  output logic pm0_request,
  output logic pm0_read,
  output logic pm0_write,
  output logic [63:0] pm0_write_data,
  input  logic pm0_grant,
  input  logic pm0_data_valid,
  input  logic [63:0] pm0_read_data,
  output logic pm1_request,
  output logic pm1_read,
  output logic pm1_write,
  input  logic pm1_grant,
  input  logic pm1_data_valid,
  input  logic [63:0] pm1_read_data,
  output logic [8:0] address,
  input  logic cross_free,
  output logic cross_load,
  output build_req_t cross_request,
  output logic active
);

  // A loopback whose cell finds the other builder's request register full
  // waits this long for it without a bank access, and is then refused.
  localparam int CROSS_WAIT_CYCLES = 160;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_QUIET,
    ACCESS_LOOKUP,
    ACCESS_DECIDE,
    ACCESS_BANKS,
    ACCESS_CROSS_WAIT,
    ACCESS_STORE,
    ACCESS_RESPOND
  } access_state_e;

  access_state_e state;
  bank_req_t command;
  logic [1:0] reads_sent;
  logic [1:0] reads_received;
  logic [1:0] reads_needed;
  logic [31:0] way0;
  logic [31:0] way1;
  logic [8:0] connection;
  logic ctx_pending;
  logic pm0_pending;
  logic pm1_pending;
  logic ctx_waiting;
  logic pm0_waiting;
  logic pm1_waiting;
  logic [7:0] cross_wait;
  logic cross_refused;
  status_e status;
  logic [63:0] data;

  logic control_clk;
  logic command_clk;
  logic way0_clk;
  logic way1_clk;
  logic result_clk;
  logic answer_clk;
  logic command_load;
  logic way0_load;
  logic way1_load;
  logic result_load;
  logic answer_load;

  logic [7:0] set;
  logic [31:0] key;
  logic is_add;
  logic is_delete;
  logic is_loopback;
  logic lookup_read;

  assign set = lookup_set(hash_sel, command.vp, command.vpi, command.vci);
  assign key = lookup_entry(command.vp, command.vpi, command.vci);
  assign is_add = command.op == BANK_CONN_ADD;
  assign is_delete = command.op == BANK_CONN_DEL;
  assign is_loopback = command.op == BANK_LB_START;
  assign lookup_read = command.op == BANK_LUT_READ;

  assign bank_req_ready = state == ACCESS_IDLE;
  assign address = connection;
  assign active = state != ACCESS_IDLE;

  // lookup bank
  assign lut_request = (state == ACCESS_LOOKUP && reads_sent != reads_needed) || state == ACCESS_STORE;
  assign lut_write = state == ACCESS_STORE;
  assign lut_address = state == ACCESS_LOOKUP && is_add ? {set, reads_sent[0]} : connection;
  assign lut_write_data = is_add ? key : 32'd0;

  // context bank
  logic [63:0] entry;
  logic provisioned;

  assign entry = ctx_read_data;
  assign provisioned = entry[7];
  assign ctx_request = state == ACCESS_BANKS && ctx_pending;
  assign ctx_read = command.op != BANK_CONN_ADD;
  assign ctx_write = command.op != BANK_CTX_READ;

  always_comb begin
    ctx_write_data = entry;
    ctx_write_enable = 1'b0;
    case (command.op)
      BANK_CONN_ADD: begin
        ctx_write_data = {16'd0, tick, tick, tick, tick, 8'd0, 1'b1, command.ctx_settings[6:0]};
        ctx_write_enable = 1'b1;
      end
      BANK_CONN_DEL: begin
        ctx_write_data[7] = 1'b0;
        ctx_write_enable = 1'b1;
      end
      BANK_CTX_SET: begin
        ctx_write_data[6:0] = command.ctx_settings[6:0];
        ctx_write_enable = provisioned;
      end
      BANK_LB_START: begin
        ctx_write_data[15] = 1'b1;
        ctx_write_data[63:48] = command.tag;
        ctx_write_enable = provisioned && cross_free;
      end
      default: ;
    endcase
  end

  assign cross_load = state == ACCESS_BANKS && is_loopback && ctx_data_valid && provisioned && cross_free;
  assign cross_refused = state == ACCESS_CROSS_WAIT && cross_wait == 8'(CROSS_WAIT_CYCLES - 1);
  assign cross_request.header = flow_header(way0);
  assign cross_request.head = {OAM_LB, 8'h01, command.tag, {8{FILL_BYTE}}};

  // performance banks
  assign pm0_request = state == ACCESS_BANKS && pm0_pending;
  assign pm0_read = command.op != BANK_CONN_ADD;
  assign pm0_write = command.op != BANK_PM_READ;
  assign pm0_write_data = is_add ? {4'd0, command.pm_settings[3:0], 56'd0} : {4'd0, pm0_read_data[59:56], 56'd0};
  assign pm1_request = state == ACCESS_BANKS && pm1_pending;
  assign pm1_read = command.op == BANK_PM_READ;
  assign pm1_write = command.op != BANK_PM_READ;


  // register groups by load enable
  assign command_load = state == ACCESS_IDLE && bank_req_valid;
  assign way0_load = state == ACCESS_LOOKUP && lut_data_valid && reads_received == 2'd0;
  assign way1_load = state == ACCESS_LOOKUP && lut_data_valid && reads_received != 2'd0;
  assign result_load = command_load || state == ACCESS_DECIDE || state == ACCESS_BANKS || cross_refused;
  assign answer_load = state == ACCESS_RESPOND;

  clock_gate control_gate (.clk(clk), .enable(bank_req_valid || active || bank_rsp_valid), .test_enable(test_mode), .gclk(control_clk));
  clock_gate command_gate (.clk(clk), .enable(command_load), .test_enable(test_mode), .gclk(command_clk));
  clock_gate way0_gate (.clk(clk), .enable(way0_load), .test_enable(test_mode), .gclk(way0_clk));
  clock_gate way1_gate (.clk(clk), .enable(way1_load), .test_enable(test_mode), .gclk(way1_clk));
  clock_gate result_gate (.clk(clk), .enable(result_load), .test_enable(test_mode), .gclk(result_clk));
  clock_gate answer_gate (.clk(clk), .enable(answer_load), .test_enable(test_mode), .gclk(answer_clk));

  // command and lookup ways
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= bank_req;
    end
  end

  always_ff @(posedge way0_clk or negedge rst_n) begin
    if (!rst_n) begin
      way0 <= '0;
    end else begin
      way0 <= lut_read_data;
    end
  end

  always_ff @(posedge way1_clk or negedge rst_n) begin
    if (!rst_n) begin
      way1 <= '0;
    end else begin
      way1 <= lut_read_data;
    end
  end

  // sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      reads_sent <= '0;
      reads_received <= '0;
      reads_needed <= '0;
      ctx_pending <= 1'b0;
      pm0_pending <= 1'b0;
      pm1_pending <= 1'b0;
      ctx_waiting <= 1'b0;
      pm0_waiting <= 1'b0;
      pm1_waiting <= 1'b0;
      cross_wait <= '0;
      bank_rsp_valid <= 1'b0;
    end else begin
      bank_rsp_valid <= 1'b0;

      // The wait count runs from the first full register to the answer, across
      // repeated read-modify-writes, so a register that the cell path or the
      // scan keeps refilling still ends the wait.
      if ((state == ACCESS_CROSS_WAIT || cross_wait != '0) && cross_wait != 8'(CROSS_WAIT_CYCLES - 1)) begin
        cross_wait <= cross_wait + 8'd1;
      end

      case (state)
        ACCESS_IDLE: begin
          if (bank_req_valid) begin
            reads_sent <= '0;
            reads_received <= '0;
            reads_needed <= bank_req.op == BANK_CONN_ADD ? 2'd2 : 2'd1;
            ctx_pending <= 1'b0;
            pm0_pending <= 1'b0;
            pm1_pending <= 1'b0;
            ctx_waiting <= 1'b0;
            pm0_waiting <= 1'b0;
            pm1_waiting <= 1'b0;
            cross_wait <= '0;
            case (bank_req.op)
              BANK_CONN_ADD, BANK_CONN_DEL: state <= ACCESS_QUIET;
              BANK_LB_START, BANK_LUT_READ: state <= ACCESS_LOOKUP;
              BANK_CTX_READ, BANK_CTX_SET: begin
                ctx_pending <= 1'b1;
                ctx_waiting <= 1'b1;
                state <= ACCESS_BANKS;
              end
              BANK_PM_READ: begin
                pm0_pending <= !bank_req.bank;
                pm0_waiting <= !bank_req.bank;
                pm1_pending <= bank_req.bank;
                pm1_waiting <= bank_req.bank;
                state <= ACCESS_BANKS;
              end
              BANK_PM_CLEAR: begin
                pm0_pending <= 1'b1;
                pm0_waiting <= 1'b1;
                pm1_pending <= 1'b1;
                pm1_waiting <= 1'b1;
                state <= ACCESS_BANKS;
              end
              default: begin
                state <= ACCESS_RESPOND;
              end
            endcase
          end
        end

        // table changes wait for no cell between lookup and its last bank update
        ACCESS_QUIET: begin
          if (!tail_busy) begin
            state <= ACCESS_LOOKUP;
          end
        end

        ACCESS_LOOKUP: begin
          if (lut_grant) begin
            reads_sent <= reads_sent + 2'd1;
          end
          if (lut_data_valid) begin
            reads_received <= reads_received + 2'd1;
            if (reads_received + 2'd1 == reads_needed) begin
              state <= ACCESS_DECIDE;
            end
          end
        end

        ACCESS_DECIDE: begin
          state <= ACCESS_RESPOND;
          if (is_add) begin
            if (way0 != key && way1 != key && (!way0[31] || !way1[31])) begin
              ctx_pending <= 1'b1;
              ctx_waiting <= 1'b1;
              pm0_pending <= 1'b1;
              pm0_waiting <= 1'b1;
              pm1_pending <= 1'b1;
              pm1_waiting <= 1'b1;
              state <= ACCESS_BANKS;
            end
          end else if (!lookup_read && way0[31]) begin
            if (is_delete) begin
              state <= ACCESS_STORE;
            end else begin
              ctx_pending <= 1'b1;
              ctx_waiting <= 1'b1;
              state <= ACCESS_BANKS;
            end
          end
        end

        ACCESS_BANKS: begin
          if (ctx_grant) begin
            ctx_pending <= 1'b0;
            if (!ctx_read) begin
              ctx_waiting <= 1'b0;
            end
          end
          if (pm0_grant) begin
            pm0_pending <= 1'b0;
            if (!pm0_read) begin
              pm0_waiting <= 1'b0;
            end
          end
          if (pm1_grant) begin
            pm1_pending <= 1'b0;
            if (!pm1_read) begin
              pm1_waiting <= 1'b0;
            end
          end
          if (ctx_data_valid) begin
            ctx_waiting <= 1'b0;
            if (is_loopback && provisioned && !cross_free) begin
              state <= ACCESS_CROSS_WAIT;
            end
          end
          if (pm0_data_valid) begin
            pm0_waiting <= 1'b0;
          end
          if (pm1_data_valid) begin
            pm1_waiting <= 1'b0;
          end
          if (!ctx_waiting && !pm0_waiting && !pm1_waiting) begin
            state <= is_add ? ACCESS_STORE : ACCESS_RESPOND;
          end
        end

        // no bank request while the loopback waits, so the scan keeps its share
        ACCESS_CROSS_WAIT: begin
          if (cross_refused) begin
            state <= ACCESS_RESPOND;
          end else if (cross_free) begin
            ctx_pending <= 1'b1;
            ctx_waiting <= 1'b1;
            state <= ACCESS_BANKS;
          end
        end

        ACCESS_STORE: begin
          if (lut_grant) begin
            if (is_delete) begin
              ctx_pending <= 1'b1;
              ctx_waiting <= 1'b1;
              state <= ACCESS_BANKS;
            end else begin
              state <= ACCESS_RESPOND;
            end
          end
        end

        default: begin
          bank_rsp_valid <= 1'b1;
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // connection, status and data of the answer
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      connection <= '0;
      status <= ST_OK;
      data <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (bank_req_valid) begin
            connection <= bank_req.conn;
            status <= ST_OK;
            data <= '0;
            if (!(bank_req.op inside {BANK_CONN_ADD, BANK_CONN_DEL, BANK_LB_START, BANK_LUT_READ, BANK_CTX_READ,
                                      BANK_CTX_SET, BANK_PM_READ, BANK_PM_CLEAR})) begin
              status <= ST_BAD_ARG;
            end
          end
        end

        ACCESS_DECIDE: begin
          if (is_add) begin
            if (way0 == key || way1 == key) begin
              status <= ST_REFUSED;
              data <= 64'd1;
            end else if (!way0[31] || !way1[31]) begin
              connection <= {set, way0[31]};
            end else begin
              status <= ST_REFUSED;
            end
          end else if (lookup_read) begin
            data <= {32'd0, way0};
          end else if (!way0[31]) begin
            status <= ST_NO_CONN;
          end
        end

        ACCESS_BANKS: begin
          if (ctx_data_valid) begin
            data <= ctx_read_data;
            if ((command.op == BANK_CTX_SET || is_loopback) && !provisioned) begin
              status <= ST_NO_CONN;
            end
          end
          if (pm0_data_valid) begin
            data <= pm0_read_data;
          end
          if (pm1_data_valid) begin
            data <= pm1_read_data;
          end
          if (!ctx_waiting && !pm0_waiting && !pm1_waiting) begin
            if (command.op != BANK_CTX_READ && command.op != BANK_PM_READ) begin
              data <= '0;
            end
          end
        end

        ACCESS_CROSS_WAIT: begin
          if (cross_refused) begin
            status <= ST_REFUSED;
            data <= '0;
          end
        end

        default: ;
      endcase
    end
  end

  // answer to the handler
  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rsp <= '0;
    end else begin
      bank_rsp.status <= status;
      bank_rsp.conn <= connection;
      bank_rsp.data <= data;
    end
  end

endmodule
