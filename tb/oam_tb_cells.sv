package oam_tb_cells;

  // descriptor kinds
  localparam logic [7:0] KIND_USER = 8'h01;
  localparam logic [7:0] KIND_OAM = 8'h02;
  localparam logic [7:0] KIND_OAM_BAD_CRC = 8'h03;
  localparam logic [7:0] KIND_BURST = 8'h10;
  localparam logic [7:0] KIND_END = 8'hee;
  localparam logic [7:0] KIND_RAW = 8'hff;
  localparam logic [7:0] KIND_BAD_HEC = 8'h80;

  typedef logic [7:0] cell_t [53];

  function automatic logic [7:0] hec(input logic [31:0] header);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc ^ 8'h55;
  endfunction

  // crc-10 over payload bytes 0 to 45 and six zero bits
  function automatic logic [9:0] crc10(input cell_t octets);
    logic [9:0] crc;
    crc = 10'h000;
    for (int n = 5; n < 51; n++) begin
      for (int i = 7; i >= 0; i--) begin
        logic feedback;
        feedback = crc[9] ^ octets[n][i];
        crc = {crc[8:0], 1'b0};
        if (feedback) crc = crc ^ 10'h233;
      end
    end
    for (int i = 0; i < 6; i++) begin
      logic feedback;
      feedback = crc[9];
      crc = {crc[8:0], 1'b0};
      if (feedback) crc = crc ^ 10'h233;
    end
    return crc;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // user payload: seed in bytes 0 to 3, then a xorshift stream
  function automatic void fill_user(inout cell_t octets, input logic [31:0] seed);
    logic [31:0] state;
    octets[5] = seed[31:24];
    octets[6] = seed[23:16];
    octets[7] = seed[15:8];
    octets[8] = seed[7:0];
    state = seed ^ 32'ha5a5a5a5;
    if (state == 32'h0) state = 32'h1;
    for (int n = 9; n < 53; n++) begin
      state = xorshift(state);
      octets[n] = state[7:0];
    end
  endfunction

  function automatic cell_t build(input logic [127:0] desc);
    cell_t octets;
    logic [7:0] kind;
    logic [31:0] header;
    kind = desc[127:120];
    header = desc[119:88];
    octets[0] = header[31:24];
    octets[1] = header[23:16];
    octets[2] = header[15:8];
    octets[3] = header[7:0];
    octets[4] = hec(header) ^ {7'h0, kind[7]};
    if (kind[6:0] == KIND_USER[6:0]) begin
      fill_user(octets, desc[87:56]);
    end else begin
      logic [9:0] crc;
      for (int n = 0; n < 11; n++) octets[5 + n] = desc[87 - 8 * n -: 8];
      for (int n = 16; n < 51; n++) octets[n] = 8'h6a;
      octets[51] = 8'h00;
      octets[52] = 8'h00;
      crc = crc10(octets);
      if (kind[6:0] == KIND_OAM_BAD_CRC[6:0]) crc = crc ^ 10'h001;
      octets[51] = {6'h00, crc[9:8]};
      octets[52] = crc[7:0];
    end
    return octets;
  endfunction

  function automatic logic [127:0] decode(input cell_t octets);
    logic [127:0] desc;
    logic [31:0] header;
    logic [7:0] hec_flag;
    logic fill_ok;
    logic [9:0] crc;
    cell_t user;
    header = {octets[0], octets[1], octets[2], octets[3]};
    desc = '0;
    desc[119:88] = header;
    if (octets[4] == hec(header)) hec_flag = 8'h00;
    else if (octets[4] == (hec(header) ^ 8'h01)) hec_flag = KIND_BAD_HEC;
    else hec_flag = 8'hff;
    fill_ok = 1'b1;
    for (int n = 16; n < 51; n++) if (octets[n] != 8'h6a) fill_ok = 1'b0;
    crc = crc10(octets);
    user = octets;
    fill_user(user, {octets[5], octets[6], octets[7], octets[8]});
    if (fill_ok && octets[51][7:2] == 6'h00 && {octets[51][1:0], octets[52]} == crc) begin
      desc[127:120] = KIND_OAM;
      for (int n = 0; n < 11; n++) desc[87 - 8 * n -: 8] = octets[5 + n];
    end else if (fill_ok && octets[51][7:2] == 6'h00 && {octets[51][1:0], octets[52]} == (crc ^ 10'h001)) begin
      desc[127:120] = KIND_OAM_BAD_CRC;
      for (int n = 0; n < 11; n++) desc[87 - 8 * n -: 8] = octets[5 + n];
    end else if (user == octets) begin
      desc[127:120] = KIND_USER;
      desc[87:56] = {octets[5], octets[6], octets[7], octets[8]};
    end else begin
      desc[127:120] = KIND_RAW;
      for (int n = 0; n < 11; n++) desc[87 - 8 * n -: 8] = octets[5 + n];
    end
    if (hec_flag == 8'hff) desc[127:120] = KIND_RAW;
    else desc[127:120] = desc[127:120] | hec_flag;
    return desc;
  endfunction

  function automatic string describe(input logic [127:0] desc);
    return $sformatf("kind %02x vpi %0d vci %0d pti %0d clp %0d data %022x", desc[127:120], desc[119:108],
                     desc[107:92], desc[91:89], desc[88], desc[87:0]);
  endfunction

endpackage
