package direction_pkg;

  import oam_pkg::*;

  parameter int SLOT_BITS = 4;
  parameter int WORD_BITS = 5;
  parameter int FIFO_ADDR_BITS = 8;

  // role of a connection in one cell
  typedef enum logic [1:0] {
    ROLE_NONE = 2'd0,
    ROLE_USER = 2'd1,
    ROLE_OAM = 2'd2
  } conn_role_e;

  // a cell's header, handed from the parser to the cell sequencer as soon as
  // it has crossed
  typedef struct packed {
    cell_header_t header;
    cell_class_e cell_class;
    stage_position_t position;
  } cell_job_t;

  // the rest of the cell, once its last byte has crossed or it was cut
  typedef struct packed {
    logic cut;
    logic crc_ok;
    logic [15:0] bip;
    logic [47:0] oam;
  } cell_tail_t;

  // block-end marker queued behind the last user cell of a block
  typedef struct packed {
    cell_header_t header;
    logic [7:0] mcsn;
    logic [15:0] tuc;
    logic [15:0] bip;
  } marker_t;

  // crc-10, x^10 + x^9 + x^5 + x^4 + x + 1, one byte msb first
  function automatic logic [9:0] crc10_byte(input logic [9:0] crc, input logic [7:0] data);
    logic [9:0] value;
    logic feedback;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[9] ^ data[i];
      value = {value[8:0], 1'b0};
      if (feedback) begin
        value = value ^ 10'h233;
      end
    end
    return value;
  endfunction

  // six zero bits ahead of the crc field
  function automatic logic [9:0] crc10_close(input logic [9:0] crc);
    logic [9:0] value;
    logic feedback;
    value = crc;
    for (int i = 0; i < 6; i++) begin
      feedback = value[9];
      value = {value[8:0], 1'b0};
      if (feedback) begin
        value = value ^ 10'h233;
      end
    end
    return value;
  endfunction

  // header error control, crc-8 x^8 + x^2 + x + 1 of bytes 0 to 3, xor 0x55
  function automatic logic [7:0] header_hec(input logic [31:0] header);
    logic [7:0] value;
    logic feedback;
    value = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[7] ^ header[i];
      value = {value[6:0], 1'b0};
      if (feedback) begin
        value = value ^ 8'h07;
      end
    end
    return value ^ 8'h55;
  endfunction

  function automatic logic [7:0] reverse_byte(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7-i];
    end
    return result;
  endfunction

  // lookup set of a key
  function automatic logic [7:0] lookup_set(input logic [1:0] hash_sel, input logic vp,
                                             input logic [11:0] vpi, input logic [15:0] vci_in);
    logic [15:0] vci;
    logic [7:0] fold;
    vci = vp ? 16'd0 : vci_in;
    case (hash_sel)
      2'd0: fold = vci[7:0] ^ vci[15:8] ^ vpi[7:0] ^ {4'h0, vpi[11:8]};
      2'd1: fold = vci[7:0] ^ {vci[11:8], vci[15:12]} ^ {vpi[3:0], vpi[7:4]} ^ {vpi[11:8], 4'h0};
      2'd2: fold = vci[7:0] ^ vci[15:8] ^ {vpi[6:0], vpi[7]} ^ {vpi[11:8], 4'h0};
      default: fold = vci[7:0] ^ {vci[14:8], vci[15]} ^ reverse_byte(vpi[7:0]) ^ {4'h0, vpi[11:8]};
    endcase
    return fold ^ {vp, 7'b0};
  endfunction

  function automatic logic [31:0] lookup_entry(input logic vp, input logic [11:0] vpi, input logic [15:0] vci);
    return {1'b1, vp, vpi, vp ? 16'd0 : vci, 2'b00};
  endfunction

  // end-to-end flow header of a connection
  function automatic cell_header_t flow_header(input logic [31:0] entry);
    cell_header_t header;
    header.vpi = entry[29:18];
    header.clp = 1'b0;
    if (entry[30]) begin
      header.vci = 16'd4;
      header.pti = 3'b000;
    end else begin
      header.vci = entry[17:2];
      header.pti = 3'b101;
    end
    return header;
  endfunction

  function automatic logic [95:0] fill_head(input logic [7:0] cell_type);
    return {cell_type, {11{FILL_BYTE}}};
  endfunction

  // first address of a cell slot, 27 words each
  function automatic logic [FIFO_ADDR_BITS-1:0] slot_base(input logic [SLOT_BITS-1:0] slot);
    return FIFO_ADDR_BITS'(slot * CELL_WORDS);
  endfunction

endpackage
