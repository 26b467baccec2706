module sram_512x32 (
  input  logic clk,
  input  logic req,
  input  logic write,
  input  logic [8:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  oam_pkg::mbist_bus_t mbist,
  output logic mbist_fail
);

  logic enable;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;

  // functional requests are ignored while the collar owns the macro
  assign enable = req && !mbist.test;

  RM_IHPSG13_1P_512x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // The collar gets no reset here. Its registers follow the broadcast bus,
  // which the sequencer holds at zero in reset, within two clocks.
  mbist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32),
    .WORDS(512)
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
