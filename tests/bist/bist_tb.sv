`timescale 1ns / 1ps

module bist_tb;

  localparam real CLK_NS = 8.573;
  localparam real PORT_NS = 25.72;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 1200;
  localparam int START_CYCLES = 8;
  localparam int HOLD_CYCLES = 16;
  localparam int LIMIT_CYCLES = 8000;
  localparam int MACROS = 10;
  localparam int STUCK_BIT = 5;

  logic clk = 1'b0;
  logic frx_clk = 1'b0;
  logic atx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;

  wire ftx_clk;
  wire [7:0] ftx_data;
  wire ftx_soc;
  wire ftx_valid;
  wire atx_ready;
  wire arx_clk;
  wire [7:0] arx_data;
  wire arx_soc;
  wire arx_valid;
  wire [3:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  varberga_oam dut (
    .clk(clk),
    .rst_n(rst_n),
    .frx_clk(frx_clk),
    .frx_data(8'h00),
    .frx_soc(1'b0),
    .frx_valid(1'b0),
    .ftx_clk(ftx_clk),
    .ftx_data(ftx_data),
    .ftx_soc(ftx_soc),
    .ftx_valid(ftx_valid),
    .ftx_ready(1'b1),
    .atx_clk(atx_clk),
    .atx_data(8'h00),
    .atx_soc(1'b0),
    .atx_valid(1'b0),
    .atx_ready(atx_ready),
    .arx_clk(arx_clk),
    .arx_data(arx_data),
    .arx_soc(arx_soc),
    .arx_valid(arx_valid),
    .arx_ready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  always #(CLK_NS / 2.0) clk = !clk;

  initial begin
    #(PORT_NS * 0.31);
    forever #(PORT_NS / 2.0) frx_clk = !frx_clk;
  end

  initial begin
    #(PORT_NS * 0.67);
    forever #(PORT_NS / 2.0) atx_clk = !atx_clk;
  end

  // options
  int expect_fail = 0;
  int done_cycles = 0;
  int done_margin = 0;
  int stuck_macro = -1;
  int stuck_value = 1;
  logic stuck_level = 1'b1;
  string macro_name = "none";

  // stuck read data bit on one macro
  // The bit is forced on the macro's read data pin, which the collar
  // registers before the compare, so the fault reaches the comparator
  // exactly as a cell fault in the array would.
  task force_stuck;
    case (stuck_macro)
      0: begin
        macro_name = "core.rx.lut";
        force dut.\core.rx.lut.g_narrow.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      1: begin
        macro_name = "core.tx.lut";
        force dut.\core.tx.lut.g_narrow.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      2: begin
        macro_name = "core.rx.ctx";
        force dut.\core.rx.ctx.g_wide.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      3: begin
        macro_name = "core.tx.ctx";
        force dut.\core.tx.ctx.g_wide.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      4: begin
        macro_name = "core.rx.pm0";
        force dut.\core.rx.pm0.g_wide.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      5: begin
        macro_name = "core.rx.pm1";
        force dut.\core.rx.pm1.g_wide.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      6: begin
        macro_name = "core.tx.pm0";
        force dut.\core.tx.pm0.g_wide.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      7: begin
        macro_name = "core.tx.pm1";
        force dut.\core.tx.pm1.g_wide.memory.macro .A_DOUT[STUCK_BIT] = stuck_level;
      end
      8: begin
        macro_name = "core.rx.fifo";
        force dut.\core.rx.fifo.memory.macro .B_DOUT[STUCK_BIT] = stuck_level;
      end
      9: begin
        macro_name = "core.tx.fifo";
        force dut.\core.tx.fifo.memory.macro .B_DOUT[STUCK_BIT] = stuck_level;
      end
      default: $fatal(1, "no macro %0d", stuck_macro);
    endcase
  endtask

  int errors = 0;

  task automatic error(string text);
    errors++;
    $display("error at %0t: %s", $realtime, text);
  endtask

  int cycles = 0;
  int started_at;
  int finished_at = -1;
  bit running = 1'b0;

  always @(posedge clk) cycles <= cycles + 1;

  // outputs held during the run
  always @(posedge clk) begin
    if (running && finished_at < 0 && cycles - started_at > HOLD_CYCLES) begin
      if (mbist_done !== 1'b0) error($sformatf("mbist_done is %b during the run", mbist_done));
      if (atx_ready !== 1'b0) error($sformatf("atx_ready is %b during the run", atx_ready));
      if (ftx_valid !== 1'b0 || arx_valid !== 1'b0) error("a transmit port sent valid during the run");
    end
  end

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("done_cycles=%d", done_cycles));
    void'($value$plusargs("done_margin=%d", done_margin));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      if (stuck_macro < 0 || stuck_macro >= MACROS) $fatal(1, "stuck_macro must lie in 0 to %0d", MACROS - 1);
    end

    // reset, then the table clear
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_NS * 0.3) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      error($sformatf("after reset mbist_done %b mbist_fail %b, expected 0 0", mbist_done, mbist_fail));
    if (atx_ready !== 1'b1) error($sformatf("atx_ready is %b after the table clear", atx_ready));

    if (stuck_macro >= 0) begin
      stuck_level = 1'(stuck_value);
      force_stuck;
      $display("stuck read data bit %0d at %0d on %s", STUCK_BIT, stuck_value, macro_name);
    end

    // start pulse, away from the clock edge
    #(CLK_NS * 0.4) mbist_start = 1'b1;
    started_at = cycles;
    running = 1'b1;
    repeat (START_CYCLES) @(posedge clk);
    #(CLK_NS * 0.4) mbist_start = 1'b0;

    while (mbist_done !== 1'b1 && cycles - started_at < LIMIT_CYCLES) begin
      @(posedge clk);
      if (mbist_done !== 1'b0 && mbist_done !== 1'b1) error($sformatf("mbist_done is %b", mbist_done));
    end
    if (mbist_done === 1'b1) finished_at = cycles - started_at;

    // result settles with done, and done holds
    repeat (4) @(posedge clk);
    $display("FIGURE bist_done_cycles %0d", finished_at);
    $display("mbist_done %b mbist_fail %b", mbist_done, mbist_fail);
    if (finished_at < 0) begin
      error($sformatf("mbist_done did not rise within %0d cycles", LIMIT_CYCLES));
    end else if (done_cycles > 0 && (finished_at < done_cycles - done_margin || finished_at > done_cycles + done_margin)) begin
      error($sformatf("mbist_done rose after %0d cycles, expected %0d +- %0d", finished_at, done_cycles, done_margin));
    end
    if (mbist_done !== 1'b1) error($sformatf("mbist_done is %b after the run", mbist_done));
    if (mbist_fail !== 1'(expect_fail)) error($sformatf("mbist_fail is %b, expected %0d", mbist_fail, expect_fail));

    // functional again once the clear has ended
    repeat (8) @(posedge clk);
    if (atx_ready !== 1'b1) error($sformatf("atx_ready is %b after the run", atx_ready));

    if (errors == 0) $display("BIST PASS cycles %0d fail %b macro %s", finished_at, mbist_fail, macro_name);
    else $display("BIST FAIL errors %0d cycles %0d fail %b macro %s", errors, finished_at, mbist_fail, macro_name);
    $finish;
  end

  // watchdog
  initial begin
    #(CLK_NS * (RESET_CYCLES + SETTLE_CYCLES + LIMIT_CYCLES + 200));
    $display("BIST FAIL watchdog");
    $finish;
  end

endmodule
