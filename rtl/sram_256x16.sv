module sram_256x16 (
  input  logic clk,
  input  logic write,
  input  logic [7:0] write_addr,
  input  logic [15:0] wdata,
  input  logic read,
  input  logic [7:0] read_addr,
  output logic [15:0] rdata,
  input  oam_pkg::mbist_bus_t mbist,
  output logic mbist_fail
);

  logic write_enable;
  logic read_enable;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic [15:0] bist_din;
  logic [15:0] bist_bm;

  // functional requests are ignored while the collar owns the macro
  assign write_enable = write && !mbist.test;
  assign read_enable = read && !mbist.test;

  // March writes use port A and reads use port B, as in operation, so that
  // both ports are tested.
  RM_IHPSG13_2P_256x16_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men && bist_wen),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(read_addr),
    .B_DIN(16'h0000),
    .B_DLY(1'b1),
    .B_DOUT(rdata),
    .B_BM(16'h0000),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_men && bist_ren),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(16'h0000),
    .B_BIST_BM(16'h0000)
  );

  // The collar gets no reset here. Its registers follow the broadcast bus,
  // which the sequencer holds at zero in reset, within two clocks.
  mbist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(16),
    .WORDS(256)
  ) collar (
    .clk(clk),
    .rst_n(1'b1),
    .mbist(mbist),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .dout(rdata),
    .fail(mbist_fail)
  );

endmodule
