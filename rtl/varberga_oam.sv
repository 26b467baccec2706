module varberga_oam (
  input  wire clk,
  input  wire rst_n,
  input  wire frx_clk,
  input  wire [7:0] frx_data,
  input  wire frx_soc,
  input  wire frx_valid,
  output wire ftx_clk,
  output wire [7:0] ftx_data,
  output wire ftx_soc,
  output wire ftx_valid,
  input  wire ftx_ready,
  input  wire atx_clk,
  input  wire [7:0] atx_data,
  input  wire atx_soc,
  input  wire atx_valid,
  output wire atx_ready,
  output wire arx_clk,
  output wire [7:0] arx_data,
  output wire arx_soc,
  output wire arx_valid,
  input  wire arx_ready,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire mbist_start,
  output wire mbist_done,
  output wire mbist_fail
);

  wire clk_core;
  wire rst_n_core;
  wire frx_clk_core;
  wire [7:0] frx_data_core;
  wire frx_soc_core;
  wire frx_valid_core;
  wire ftx_clk_core;
  wire [7:0] ftx_data_core;
  wire ftx_soc_core;
  wire ftx_valid_core;
  wire ftx_ready_core;
  wire atx_clk_core;
  wire [7:0] atx_data_core;
  wire atx_soc_core;
  wire atx_valid_core;
  wire atx_ready_core;
  wire arx_clk_core;
  wire [7:0] arx_data_core;
  wire arx_soc_core;
  wire arx_valid_core;
  wire arx_ready_core;
  wire test_mode_core;
  wire scan_en_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;
  wire mbist_start_core;
  wire mbist_done_core;
  wire mbist_fail_core;

  // input pads
  sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn pad_frx_clk (.pad(frx_clk), .p2c(frx_clk_core));
  sg13g2_IOPadIn pad_frx_data_0 (.pad(frx_data[0]), .p2c(frx_data_core[0]));
  sg13g2_IOPadIn pad_frx_data_1 (.pad(frx_data[1]), .p2c(frx_data_core[1]));
  sg13g2_IOPadIn pad_frx_data_2 (.pad(frx_data[2]), .p2c(frx_data_core[2]));
  sg13g2_IOPadIn pad_frx_data_3 (.pad(frx_data[3]), .p2c(frx_data_core[3]));
  sg13g2_IOPadIn pad_frx_data_4 (.pad(frx_data[4]), .p2c(frx_data_core[4]));
  sg13g2_IOPadIn pad_frx_data_5 (.pad(frx_data[5]), .p2c(frx_data_core[5]));
  sg13g2_IOPadIn pad_frx_data_6 (.pad(frx_data[6]), .p2c(frx_data_core[6]));
  sg13g2_IOPadIn pad_frx_data_7 (.pad(frx_data[7]), .p2c(frx_data_core[7]));
  sg13g2_IOPadIn pad_frx_soc (.pad(frx_soc), .p2c(frx_soc_core));
  sg13g2_IOPadIn pad_frx_valid (.pad(frx_valid), .p2c(frx_valid_core));
  sg13g2_IOPadIn pad_ftx_ready (.pad(ftx_ready), .p2c(ftx_ready_core));
  sg13g2_IOPadIn pad_atx_clk (.pad(atx_clk), .p2c(atx_clk_core));
  sg13g2_IOPadIn pad_atx_data_0 (.pad(atx_data[0]), .p2c(atx_data_core[0]));
  sg13g2_IOPadIn pad_atx_data_1 (.pad(atx_data[1]), .p2c(atx_data_core[1]));
  sg13g2_IOPadIn pad_atx_data_2 (.pad(atx_data[2]), .p2c(atx_data_core[2]));
  sg13g2_IOPadIn pad_atx_data_3 (.pad(atx_data[3]), .p2c(atx_data_core[3]));
  sg13g2_IOPadIn pad_atx_data_4 (.pad(atx_data[4]), .p2c(atx_data_core[4]));
  sg13g2_IOPadIn pad_atx_data_5 (.pad(atx_data[5]), .p2c(atx_data_core[5]));
  sg13g2_IOPadIn pad_atx_data_6 (.pad(atx_data[6]), .p2c(atx_data_core[6]));
  sg13g2_IOPadIn pad_atx_data_7 (.pad(atx_data[7]), .p2c(atx_data_core[7]));
  sg13g2_IOPadIn pad_atx_soc (.pad(atx_soc), .p2c(atx_soc_core));
  sg13g2_IOPadIn pad_atx_valid (.pad(atx_valid), .p2c(atx_valid_core));
  sg13g2_IOPadIn pad_arx_ready (.pad(arx_ready), .p2c(arx_ready_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn pad_mbist_start (.pad(mbist_start), .p2c(mbist_start_core));

  // output pads, one type for clocks and data so their delays track
  sg13g2_IOPadOut30mA pad_ftx_clk (.pad(ftx_clk), .c2p(ftx_clk_core));
  sg13g2_IOPadOut30mA pad_ftx_data_0 (.pad(ftx_data[0]), .c2p(ftx_data_core[0]));
  sg13g2_IOPadOut30mA pad_ftx_data_1 (.pad(ftx_data[1]), .c2p(ftx_data_core[1]));
  sg13g2_IOPadOut30mA pad_ftx_data_2 (.pad(ftx_data[2]), .c2p(ftx_data_core[2]));
  sg13g2_IOPadOut30mA pad_ftx_data_3 (.pad(ftx_data[3]), .c2p(ftx_data_core[3]));
  sg13g2_IOPadOut30mA pad_ftx_data_4 (.pad(ftx_data[4]), .c2p(ftx_data_core[4]));
  sg13g2_IOPadOut30mA pad_ftx_data_5 (.pad(ftx_data[5]), .c2p(ftx_data_core[5]));
  sg13g2_IOPadOut30mA pad_ftx_data_6 (.pad(ftx_data[6]), .c2p(ftx_data_core[6]));
  sg13g2_IOPadOut30mA pad_ftx_data_7 (.pad(ftx_data[7]), .c2p(ftx_data_core[7]));
  sg13g2_IOPadOut30mA pad_ftx_soc (.pad(ftx_soc), .c2p(ftx_soc_core));
  sg13g2_IOPadOut30mA pad_ftx_valid (.pad(ftx_valid), .c2p(ftx_valid_core));
  sg13g2_IOPadOut30mA pad_atx_ready (.pad(atx_ready), .c2p(atx_ready_core));
  sg13g2_IOPadOut30mA pad_arx_clk (.pad(arx_clk), .c2p(arx_clk_core));
  sg13g2_IOPadOut30mA pad_arx_data_0 (.pad(arx_data[0]), .c2p(arx_data_core[0]));
  sg13g2_IOPadOut30mA pad_arx_data_1 (.pad(arx_data[1]), .c2p(arx_data_core[1]));
  sg13g2_IOPadOut30mA pad_arx_data_2 (.pad(arx_data[2]), .c2p(arx_data_core[2]));
  sg13g2_IOPadOut30mA pad_arx_data_3 (.pad(arx_data[3]), .c2p(arx_data_core[3]));
  sg13g2_IOPadOut30mA pad_arx_data_4 (.pad(arx_data[4]), .c2p(arx_data_core[4]));
  sg13g2_IOPadOut30mA pad_arx_data_5 (.pad(arx_data[5]), .c2p(arx_data_core[5]));
  sg13g2_IOPadOut30mA pad_arx_data_6 (.pad(arx_data[6]), .c2p(arx_data_core[6]));
  sg13g2_IOPadOut30mA pad_arx_data_7 (.pad(arx_data[7]), .c2p(arx_data_core[7]));
  sg13g2_IOPadOut30mA pad_arx_soc (.pad(arx_soc), .c2p(arx_soc_core));
  sg13g2_IOPadOut30mA pad_arx_valid (.pad(arx_valid), .c2p(arx_valid_core));
  sg13g2_IOPadOut30mA pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut30mA pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut30mA pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut30mA pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut30mA pad_mbist_done (.pad(mbist_done), .c2p(mbist_done_core));
  sg13g2_IOPadOut30mA pad_mbist_fail (.pad(mbist_fail), .c2p(mbist_fail_core));

  // supply pads
  // Their supply pins are left open here and joined to the rails by
  // name when the pad ring is built.
  (* keep *) sg13g2_IOPadVdd pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVss pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss pad_vss_5 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_4 ();

  oam_core core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .frx_clk(frx_clk_core),
    .frx_data(frx_data_core),
    .frx_soc(frx_soc_core),
    .frx_valid(frx_valid_core),
    .ftx_clk(ftx_clk_core),
    .ftx_data(ftx_data_core),
    .ftx_soc(ftx_soc_core),
    .ftx_valid(ftx_valid_core),
    .ftx_ready(ftx_ready_core),
    .atx_clk(atx_clk_core),
    .atx_data(atx_data_core),
    .atx_soc(atx_soc_core),
    .atx_valid(atx_valid_core),
    .atx_ready(atx_ready_core),
    .arx_clk(arx_clk_core),
    .arx_data(arx_data_core),
    .arx_soc(arx_soc_core),
    .arx_valid(arx_valid_core),
    .arx_ready(arx_ready_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .mbist_start(mbist_start_core),
    .mbist_done(mbist_done_core),
    .mbist_fail(mbist_fail_core)
  );

endmodule
