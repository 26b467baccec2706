module egress_select
  import oam_pkg::*;
  import direction_pkg::*;
#(
  parameter bit DIR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic over_limit,
  input  logic [1:0] slot_freed,
  input  logic fpm_valid,
  input  build_req_t fpm_request,
  output logic fpm_take,
  input  logic rsp_valid,
  input  build_req_t rsp_request,
  output logic rsp_take,
  input  logic cross_valid,
  input  build_req_t cross_request,
  output logic cross_take,
  input  logic cc_valid,
  input  cell_header_t cc_header,
  output logic cc_take,
  input  logic user_ready,
  output logic user_start,
  input  logic [7:0] user_byte,
  input  logic user_byte_valid,
  output logic user_byte_take,
  output logic user_first_take,
  output logic [7:0] out_byte,
  output logic out_soc,
  output logic out_valid,
  input  logic out_ready,
  input  logic out_port_up,
  output logic cell_out,
  output logic busy
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_BUILT,
    SEND_USER
  } send_state_e;

  send_state_e state;
  logic [1:0] credit;
  logic [5:0] index;
  logic stage_valid;
  logic [7:0] stage_byte;
  logic stage_soc;
  logic discard;

  logic insert_ok;
  logic builder_load;
  build_req_t builder_request;
  logic [7:0] built_byte;
  logic source_valid;
  logic [7:0] source_byte;
  logic advance;
  logic move;
  logic port_take;

  // receive: an inserted cell needs fifo room or a freed slot
  assign insert_ok = !over_limit || credit != 2'd0;

  always_comb begin
    fpm_take = 1'b0;
    rsp_take = 1'b0;
    cross_take = 1'b0;
    cc_take = 1'b0;
    user_start = 1'b0;
    builder_load = 1'b0;
    builder_request = fpm_request;
    if (state == SEND_IDLE) begin
      if (fpm_valid) begin
        fpm_take = 1'b1;
        builder_load = 1'b1;
      end else if (!DIR && rsp_valid && insert_ok) begin
        rsp_take = 1'b1;
        builder_load = 1'b1;
        builder_request = rsp_request;
      end else if (cross_valid && insert_ok) begin
        cross_take = 1'b1;
        builder_load = 1'b1;
        builder_request = cross_request;
      end else if (cc_valid && insert_ok) begin
        cc_take = 1'b1;
        builder_load = 1'b1;
        builder_request.header = cc_header;
        builder_request.head = fill_head(OAM_CC);
      end else if (user_ready) begin
        user_start = 1'b1;
      end
    end
  end

  cell_builder builder (
    .clk(clk),
    .rst_n(rst_n),
    .load(builder_load),
    .request(builder_request),
    .take(state == SEND_BUILT && move),
    .out_byte(built_byte)
  );

  // output register toward the port
  // The first user byte moves in the cycle that starts the cell, because the fifo holds it ready.
  assign source_valid = state == SEND_BUILT || ((state == SEND_USER || user_start) && user_byte_valid);
  assign source_byte = state == SEND_BUILT ? built_byte : user_byte;
  assign port_take = stage_valid && (out_ready || discard || !out_port_up);
  assign advance = !stage_valid || port_take;
  assign move = source_valid && advance;
  assign user_byte_take = state == SEND_USER && user_byte_valid && advance;
  assign user_first_take = user_start && user_byte_valid && advance;

  assign out_byte = stage_byte;
  assign out_soc = stage_soc;
  assign out_valid = stage_valid && !discard && out_port_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEND_IDLE;
      credit <= '0;
      index <= '0;
      stage_valid <= 1'b0;
      stage_byte <= '0;
      stage_soc <= 1'b0;
      discard <= 1'b0;
      cell_out <= 1'b0;
    end else begin
      cell_out <= port_take && stage_soc && !discard && out_port_up;

      if (!DIR) begin
        if ((rsp_take || cross_take || cc_take) && over_limit) begin
          credit <= credit - 2'd1 + 2'(slot_freed[0] || slot_freed[1]);
        end else if ((slot_freed[0] || slot_freed[1]) && credit != 2'd2) begin
          credit <= credit + 2'd1;
        end
      end

      if (port_take) begin
        stage_valid <= 1'b0;
      end
      if (move) begin
        stage_valid <= 1'b1;
        stage_byte <= source_byte;
        stage_soc <= index == 6'd0;
        index <= index + 6'd1;
        if (index == 6'd0) begin
          discard <= !out_port_up;
        end else if (!out_port_up) begin
          discard <= 1'b1;
        end
        if (index == 6'd52) begin
          index <= '0;
          state <= SEND_IDLE;
        end
      end else if (stage_valid && !out_port_up) begin
        discard <= 1'b1;
      end

      if (builder_load) begin
        state <= SEND_BUILT;
      end else if (user_start) begin
        state <= SEND_USER;
      end
    end
  end

  assign busy = state != SEND_IDLE || stage_valid;

endmodule
