`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real CLK_NS = 40.0;
  localparam int CHAINS = 4;
  localparam int TAIL_BITS = 96;
  localparam int MARKER_AT = 40;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b01111110;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire ftx_clk;
  wire [7:0] ftx_data;
  wire ftx_soc;
  wire ftx_valid;
  wire atx_ready;
  wire arx_clk;
  wire [7:0] arx_data;
  wire arx_soc;
  wire arx_valid;
  wire mbist_done;
  wire mbist_fail;

  varberga_oam dut (
    .clk(clk),
    .rst_n(rst_n),
    .frx_clk(1'b0),
    .frx_data(8'h00),
    .frx_soc(1'b0),
    .frx_valid(1'b0),
    .ftx_clk(ftx_clk),
    .ftx_data(ftx_data),
    .ftx_soc(ftx_soc),
    .ftx_valid(ftx_valid),
    .ftx_ready(1'b0),
    .atx_clk(1'b0),
    .atx_data(8'h00),
    .atx_soc(1'b0),
    .atx_valid(1'b0),
    .atx_ready(atx_ready),
    .arx_clk(arx_clk),
    .arx_data(arx_data),
    .arx_soc(arx_soc),
    .arx_valid(arx_valid),
    .arx_ready(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // 0011 repeated, a quarter turn apart between chains, with a marker at a place of its own
  function automatic logic pattern_bit(int chain, int index);
    int marker = MARKER_AT + 8 * chain;
    if (index >= marker && index < marker + MARKER_BITS) return MARKER[MARKER_BITS - 1 - (index - marker)];
    return 1'((index + chain) % 4 >= 2);
  endfunction

  int flops[CHAINS];
  int latency[CHAINS];
  int invert[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int marker_seen[CHAINS];
  logic [MARKER_BITS-1:0] recent[CHAINS];
  int cycles = 0;
  bit ready = 1'b1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_flops_%0d=%%d", chain), flops[chain])
          || !$value$plusargs($sformatf("chain_latency_%0d=%%d", chain), latency[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])
          || flops[chain] < 1 || latency[chain] < 1) begin
        $error("scan: no length or latency for chain %0d", chain);
        ready = 1'b0;
      end
      if (latency[chain] + TAIL_BITS > cycles) cycles = latency[chain] + TAIL_BITS;
      compared[chain] = 0;
      mismatches[chain] = 0;
      marker_seen[chain] = -1;
      recent[chain] = 'x;
    end
    if (!ready) begin
      $display("SCAN FAIL");
      $finish;
    end

    // rising edge at 0, falling at 20 ns, drive at 25 ns, sample at 35 ns
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      #(CLK_NS / 8.0);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle);
      #(CLK_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain] ^ 1'(invert[chain]);
        recent[chain] = {recent[chain][MARKER_BITS-2:0], observed};
        if (recent[chain] === MARKER && marker_seen[chain] < 0)
          marker_seen[chain] = cycle - (MARKER_BITS - 1) - (MARKER_AT + 8 * chain);
        if (cycle >= latency[chain]) begin
          compared[chain]++;
          if (observed !== pattern_bit(chain, cycle - latency[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed,
                       pattern_bit(chain, cycle - latency[chain]));
          end
        end
      end
      #(CLK_NS / 8.0);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flip-flops, latency %0d, marker %s, %0d of %0d bits wrong", chain, flops[chain],
               latency[chain], marker_seen[chain] < 0 ? "never seen" : $sformatf("after %0d cycles", marker_seen[chain]),
               mismatches[chain], compared[chain]);
      if (mismatches[chain] > 0 || marker_seen[chain] != latency[chain]) ready = 1'b0;
    end
    if (ready) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: a chain lost or delayed its pattern");
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
