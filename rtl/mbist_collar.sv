module mbist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter int WORDS = 512
) (
  input  logic clk,
  input  logic rst_n,
  input  oam_pkg::mbist_bus_t mbist,
  output logic bist_en,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic [DATA_BITS-1:0] bist_bm,
  input  logic [DATA_BITS-1:0] dout,
  output logic fail
);

  logic test;
  logic in_range;
  logic background;
  logic compare_issue;
  logic compare_read;
  logic compare_check;
  logic expect_read;
  logic expect_check;
  logic [DATA_BITS-1:0] read_data;

  // the two-port macros have fewer words than the broadcast address range
  assign in_range = 32'(mbist.addr) < WORDS;

  // bist port, registered next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      background <= 1'b0;
      compare_issue <= 1'b0;
    end else begin
      test <= mbist.test;
      bist_en <= mbist.bist_en;
      bist_men <= mbist.access && in_range;
      bist_wen <= mbist.access && mbist.write && in_range;
      bist_ren <= mbist.access && !mbist.write && in_range;
      bist_addr <= mbist.addr[ADDR_BITS-1:0];
      background <= mbist.invert;
      compare_issue <= mbist.access && !mbist.write && mbist.compare && in_range;
    end
  end

  assign bist_din = {DATA_BITS{background}};
  assign bist_bm = {DATA_BITS{1'b1}};

  // compare pipeline
  // read data is registered before the compare because the macro's
  // clock-to-out leaves no room for logic in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read <= 1'b0;
      expect_read <= 1'b0;
      compare_check <= 1'b0;
      expect_check <= 1'b0;
      read_data <= '0;
    end else begin
      compare_read <= compare_issue;
      expect_read <= background;
      compare_check <= compare_read;
      expect_check <= expect_read;
      read_data <= dout;
    end
  end

  // sticky fail for one run
  // Cleared while the macros are off their bist port, because a collar on a
  // gated clock may first be clocked when the test starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (!test || !mbist.bist_en) begin
      fail <= 1'b0;
    end else if (compare_check && (read_data != {DATA_BITS{expect_check}})) begin
      fail <= 1'b1;
    end
  end

endmodule
