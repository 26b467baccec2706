`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_NS = 8.573;
  localparam real PORT_NS = 25.72;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int WATCH_CYCLES = 1200;

  logic clk = 1'b0;
  logic frx_clk = 1'b0;
  logic atx_clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0] frx_data = '0;
  logic frx_soc = 1'b0;
  logic frx_valid = 1'b0;
  logic ftx_ready = 1'b1;
  logic [7:0] atx_data = '0;
  logic atx_soc = 1'b0;
  logic atx_valid = 1'b0;
  logic arx_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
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
    .frx_data(frx_data),
    .frx_soc(frx_soc),
    .frx_valid(frx_valid),
    .ftx_clk(ftx_clk),
    .ftx_data(ftx_data),
    .ftx_soc(ftx_soc),
    .ftx_valid(ftx_valid),
    .ftx_ready(ftx_ready),
    .atx_clk(atx_clk),
    .atx_data(atx_data),
    .atx_soc(atx_soc),
    .atx_valid(atx_valid),
    .atx_ready(atx_ready),
    .arx_clk(arx_clk),
    .arx_data(arx_data),
    .arx_soc(arx_soc),
    .arx_valid(arx_valid),
    .arx_ready(arx_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // clocks
  always #(CLK_NS / 2.0) clk = ~clk;

  // the port clocks start off the core clock's phase
  initial begin
    #(PORT_NS / 3.0);
    forever #(PORT_NS / 2.0) frx_clk = ~frx_clk;
  end

  initial begin
    #(PORT_NS / 5.0);
    forever #(PORT_NS / 2.0) atx_clk = ~atx_clk;
  end

  localparam int PINS = 29;

  wire [PINS-1:0] outputs = {ftx_clk, ftx_data, ftx_soc, ftx_valid, atx_ready, arx_clk, arx_data, arx_soc, arx_valid,
                             mbist_done, mbist_fail, scan_out};

  string pin_names[PINS] = '{"ftx_clk", "ftx_data[7]", "ftx_data[6]", "ftx_data[5]", "ftx_data[4]", "ftx_data[3]",
                             "ftx_data[2]", "ftx_data[1]", "ftx_data[0]", "ftx_soc", "ftx_valid", "atx_ready",
                             "arx_clk", "arx_data[7]", "arx_data[6]", "arx_data[5]", "arx_data[4]", "arx_data[3]",
                             "arx_data[2]", "arx_data[1]", "arx_data[0]", "arx_soc", "arx_valid", "mbist_done",
                             "mbist_fail", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  function automatic string unknown_names(logic [PINS-1:0] value);
    string result = "";
    for (int index = 0; index < PINS; index++) begin
      if (value[PINS - 1 - index] === 1'bx) result = {result, " ", pin_names[index], "=x"};
      if (value[PINS - 1 - index] === 1'bz) result = {result, " ", pin_names[index], "=z"};
    end
    return result;
  endfunction

  int since_release = 0;
  always @(posedge clk) if (rst_n) since_release <= since_release + 1;

  // every output pin, on every clock edge and every change once the window opens
  bit watching = 1'b0;
  int failures = 0;
  always @(clk or outputs) begin
    if (watching && $isunknown(outputs)) begin
      failures++;
      if (failures <= 10)
        $display("xprop: cycle %0d after release, unknown:%s", since_release, unknown_names(outputs));
    end
  end

  // the forwarded clocks must run, or a known level proves nothing
  int ftx_edges = 0;
  int arx_edges = 0;
  always @(posedge ftx_clk) if (watching) ftx_edges++;
  always @(posedge arx_clk) if (watching) arx_edges++;

  int known_cycle = -1;

  initial begin
    // reset at its minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b1;

    // first cycle with every output known
    while (since_release < SETTLE_CYCLES) begin
      @(negedge clk);
      if (!$isunknown(outputs) && known_cycle < 0) known_cycle = since_release;
    end
    if (known_cycle < 0) $display("xprop: outputs still unknown %0d cycles after release:%s", SETTLE_CYCLES,
                                  unknown_names(outputs));

    watching = 1'b1;
    while (since_release < WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    if (ftx_edges == 0 || arx_edges == 0) begin
      $error("xprop: forwarded clocks idle (ftx_clk %0d edges, arx_clk %0d)", ftx_edges, arx_edges);
      $display("XPROP FAIL");
    end else if (known_cycle < 0 || failures > 0) begin
      $error("xprop: %0d unknown samples between cycles %0d and %0d after release", failures, SETTLE_CYCLES,
             WATCH_CYCLES);
      $display("XPROP FAIL");
    end else begin
      $display("xprop: every output known %0d cycles after release, and up to cycle %0d at %0.0f ns", known_cycle,
               WATCH_CYCLES, $realtime);
      $display("xprop: %0d ftx_clk and %0d arx_clk edges", ftx_edges, arx_edges);
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
