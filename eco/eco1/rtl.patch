diff -ru a/rtl/config_handler.sv b/rtl/config_handler.sv
--- a/rtl/config_handler.sv
+++ b/rtl/config_handler.sv
@@ -24,6 +24,7 @@
   input  oam_pkg::alarm_event_t tx_event,
   input  logic tx_event_valid,
   output logic tx_event_ready,
+  input  logic [7:0] tick,
   input  logic [1:0] fifo_drop,
   input  logic [1:0] crc_error,
   input  logic [1:0] runt,
@@ -337,6 +338,7 @@
     .tx_event(tx_event),
     .tx_event_valid(tx_event_valid),
     .tx_event_ready(tx_event_ready),
+    .tick(tick),
     .rsp_req(rsp_req),
     .rsp_valid(rsp_valid),
     .rsp_ready(rsp_ready)
diff -ru a/rtl/config_register_file.sv b/rtl/config_register_file.sv
--- a/rtl/config_register_file.sv
+++ b/rtl/config_register_file.sv
@@ -29,7 +29,7 @@
 
   localparam int COUNTERS = 17;
   localparam int PULSES = 18;
-  localparam logic [31:0] DEVICE_ID = 32'h4f41_4d01;
+  localparam logic [31:0] DEVICE_ID = 32'h4f41_4d02;
   localparam logic [15:0] TICK_RESET = 16'd1458;
   localparam logic [15:0] TICK_MIN = 16'(oam_pkg::TICK_MIN_SLOTS);
 
diff -ru a/rtl/config_response_queue.sv b/rtl/config_response_queue.sv
--- a/rtl/config_response_queue.sv
+++ b/rtl/config_response_queue.sv
@@ -11,6 +11,7 @@
   input  oam_pkg::alarm_event_t tx_event,
   input  logic tx_event_valid,
   output logic tx_event_ready,
+  input  logic [7:0] tick,
   output oam_pkg::build_req_t rsp_req,
   output logic rsp_valid,
   input  logic rsp_ready
@@ -48,9 +49,9 @@
   assign response_drop = response_push && !response_take;
   assign push = response_take || event_push;
 
-  // event cell bytes 0 to 10
+  // event cell bytes 0 to 10, byte 5 the tick of report
   assign alarm = tx_take ? tx_event : rx_event;
-  assign event_bytes = {oam_pkg::EVT_CODE, 8'h00, 3'b000, alarm.direction, alarm.kind, 7'b0, alarm.conn, 48'b0};
+  assign event_bytes = {oam_pkg::EVT_CODE, 8'h00, 3'b000, alarm.direction, alarm.kind, 7'b0, alarm.conn, tick, 40'b0};
   assign write_bytes = response_take ? response : event_bytes;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/oam_core.sv b/rtl/oam_core.sv
--- a/rtl/oam_core.sv
+++ b/rtl/oam_core.sv
@@ -138,6 +138,7 @@
   logic [1:0] crc_error;
   logic [1:0] runt;
   logic [1:0] scan_overrun;
+  logic [7:0] rx_tick;
   logic [1:0] lb_drop;
   logic [1:0] cell_in;
   logic [1:0] cell_out;
@@ -379,6 +380,7 @@
     .runt(runt[0]),
     .reserved_drop(rx_reserved_drop),
     .scan_overrun(scan_overrun[0]),
+    .tick(rx_tick),
     .lb_drop(lb_drop[0]),
     .cell_in(cell_in[0]),
     .cell_out(cell_out[0]),
@@ -442,6 +444,7 @@
     .runt(runt[1]),
     .reserved_drop(),
     .scan_overrun(scan_overrun[1]),
+    .tick(),
     .lb_drop(lb_drop[1]),
     .cell_in(cell_in[1]),
     .cell_out(cell_out[1]),
@@ -482,6 +485,7 @@
     .tx_event(tx_event),
     .tx_event_valid(tx_event_valid),
     .tx_event_ready(tx_event_ready),
+    .tick(rx_tick),
     .fifo_drop(fifo_drop),
     .crc_error(crc_error),
     .runt(runt),
diff -ru a/rtl/oam_direction.sv b/rtl/oam_direction.sv
--- a/rtl/oam_direction.sv
+++ b/rtl/oam_direction.sv
@@ -53,6 +53,7 @@
   output logic runt,
   output logic reserved_drop,
   output logic scan_overrun,
+  output logic [7:0] tick,
   output logic lb_drop,
   output logic cell_in,
   output logic cell_out,
@@ -176,7 +177,6 @@
   build_req_t access_cross_request;
 
   // timer scan
-  logic [7:0] tick;
   logic cc_load;
   cell_header_t cc_load_header;
   logic scan_cross_load;
