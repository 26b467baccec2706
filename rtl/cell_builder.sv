module cell_builder
  import oam_pkg::*;
  import direction_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  build_req_t request,
  input  logic take,
  output logic [7:0] out_byte
);

  logic [135:0] bytes;
  logic [5:0] index;
  logic [9:0] crc;
  logic [9:0] crc_field;
  logic [7:0] hec;

  assign crc_field = crc10_close(crc);

  always_comb begin
    if (index == 6'd51) begin
      out_byte = {6'd0, crc_field[9:8]};
    end else if (index == 6'd52) begin
      out_byte = crc_field[7:0];
    end else if (index == 6'd4) begin
      out_byte = hec;
    end else begin
      out_byte = bytes[135:128];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes <= '0;
      index <= '0;
      crc <= '0;
      hec <= '0;
    end else if (load) begin
      bytes <= {request.header, 8'h00, request.head};
      index <= '0;
      crc <= '0;
    end else begin
      // the hec is ready long before byte 4 leaves
      if (index == 6'd0) begin
        hec <= header_hec(bytes[135:104]);
      end
      if (take) begin
        bytes <= {bytes[127:0], FILL_BYTE};
        index <= index + 6'd1;
        if (index >= 6'd5 && index <= 6'd50) begin
          crc <= crc10_byte(crc, out_byte);
        end
      end
    end
  end

endmodule
