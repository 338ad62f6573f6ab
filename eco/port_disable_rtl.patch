--- a/rtl/acn.sv
+++ b/rtl/acn.sv
@@ -58,8 +58,12 @@
   logic        init_busy;
   logic [3:0]  bank_idle;
   logic        enable;
+  logic [3:0]  port_disable;
+  logic [3:0]  port_enable;
   logic [11:0] threshold;
 
+  assign port_enable = {4{enable}} & ~port_disable;
+
   acn_ctrl u_ctrl (
     .core_clk   (core_clk),
     .scan_en    (scan_en),
@@ -102,7 +106,7 @@
     .rst            (rst),
     .rst_pin_n      (core_rst_n),
     .open           (open),
-    .enable         (enable),
+    .enable         (port_enable[0]),
     .flush_drop     (flush_drop),
     .req_valid      (req_valid[0]),
     .req_data       (req_data[0]),
@@ -124,7 +128,7 @@
     .rst            (rst),
     .rst_pin_n      (core_rst_n),
     .open           (open),
-    .enable         (enable),
+    .enable         (port_enable[1]),
     .flush_drop     (flush_drop),
     .req_valid      (req_valid[1]),
     .req_data       (req_data[1]),
@@ -146,7 +150,7 @@
     .rst            (rst),
     .rst_pin_n      (core_rst_n),
     .open           (open),
-    .enable         (enable),
+    .enable         (port_enable[2]),
     .flush_drop     (flush_drop),
     .req_valid      (req_valid[2]),
     .req_data       (req_data[2]),
@@ -168,7 +172,7 @@
     .rst            (rst),
     .rst_pin_n      (core_rst_n),
     .open           (open),
-    .enable         (enable),
+    .enable         (port_enable[3]),
     .flush_drop     (flush_drop),
     .req_valid      (req_valid[3]),
     .req_data       (req_data[3]),
@@ -379,6 +383,7 @@
     .axil_rdata   (axil_rdata),
     .axil_rresp   (axil_rresp),
     .enable       (enable),
+    .port_disable (port_disable),
     .threshold    (threshold),
     .flush_req    (flush_req),
     .flush_ack    (flush_ack),
--- a/rtl/acn_csr.sv
+++ b/rtl/acn_csr.sv
@@ -21,6 +21,7 @@
   output logic [31:0]       axil_rdata,
   output logic [1:0]        axil_rresp,
   output logic              enable,
+  output logic [3:0]        port_disable,
   output logic [11:0]       threshold,
   output logic              flush_req,
   input  logic              flush_ack,
@@ -112,15 +113,18 @@
 
   // CONFIGURATION REGISTERS
   logic        enable_q;
+  logic [3:0]  port_disable_q;
   logic [11:0] threshold_q;
   logic        flush_req_q;
   logic        flush_busy;
   logic        control_write;
+  logic        disable_write;
   logic [1:0]  threshold_bytes;
   logic        threshold_gclk;
 
   assign flush_busy = flush_req_q | flush_ack;
   assign control_write = write_fire & write_control & axil_wstrb[0];
+  assign disable_write = write_fire & write_control & axil_wstrb[1];
   assign threshold_bytes = {2{write_fire & write_threshold}} & axil_wstrb[1:0];
 
   acn_clock_gate u_gate_threshold (
@@ -156,7 +160,16 @@
     end
   end
 
+  always_ff @(posedge cfg_clk) begin
+    if (rst) begin
+      port_disable_q <= 4'd0;
+    end else if (disable_write) begin
+      port_disable_q <= axil_wdata[11:8];
+    end
+  end
+
   assign enable = enable_q;
+  assign port_disable = port_disable_q;
   assign threshold = threshold_q;
   assign flush_req = flush_req_q;
 
@@ -182,7 +195,7 @@
     if (!read_aligned) begin
       read_resp = RESP_SLVERR;
     end else if (read_word == WORD_CONTROL) begin
-      read_value = {30'd0, flush_busy, enable_q};
+      read_value = {20'd0, port_disable_q, 6'd0, flush_busy, enable_q};
     end else if (read_word == WORD_THRESHOLD) begin
       read_value = {20'd0, threshold_q};
     end else if (read_word == WORD_STATUS) begin
