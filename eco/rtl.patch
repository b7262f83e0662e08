diff -ru a/rtl/acq_apb.sv b/rtl/acq_apb.sv
--- a/rtl/acq_apb.sv
+++ b/rtl/acq_apb.sv
@@ -10,7 +10,7 @@
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
-  // reserved CONFIG bits and the fourth byte strobe are never read
+  // the reserved CONFIG bit is never read
   // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0] apb_pwdata,
   input  logic [3:0]  apb_pstrb,
@@ -24,7 +24,7 @@
   input  logic        test_mode,
   output logic        cmd_req_o,
   output logic        cmd_link_o,
-  output logic [23:0] cmd_data_o,
+  output logic [31:0] cmd_data_o,
   input  logic        cmd_ack_i,
   input  logic        cmd_arm_i,
   input  logic        cmd_echo_i,
@@ -48,9 +48,10 @@
   input  logic        slo_echo_i
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h02, 8'(LANES)};
 
   cfg_t        config_q;
+  logic [7:0]  threshold_q;
   logic        start_pending_q;
   logic        config_current_q;  // core holds the CONFIG value in the launch register
   logic [15:0] slope_q;
@@ -77,7 +78,10 @@
   logic        finish;
   logic        write;
   logic [31:0] rdata;
+  // the threshold bits of the word in the link are never compared
+  // verilator lint_off UNUSEDSIGNAL
   command_t    launched;
+  // verilator lint_on UNUSEDSIGNAL
   logic        command_done;
   logic        status_arrived;
   status_t     status_word;
@@ -143,7 +147,7 @@
   always_comb begin
     case (index)
       4'd0: rdata = ID_VALUE;
-      4'd1: rdata = {8'd0, config_q.kp, config_q.ki, 1'b0, config_q.gain, config_q.agc, config_q.shift, config_q.captures};
+      4'd1: rdata = {threshold_q, config_q.kp, config_q.ki, 1'b0, config_q.gain, config_q.agc, config_q.shift, config_q.captures};
       4'd2: rdata = {31'd0, start_pending_q};
       4'd3: rdata = {19'd0, snapshot.valid, status.capture, status.tag, sleep_in_reset, core_in_reset, status.busy, start_pending_q};
       4'd4: rdata = status.peak;
@@ -207,6 +211,16 @@
     end
   end
 
+  // The threshold is read only from a START word, which always carries the current value, so a change of
+  // the threshold alone sends no word of its own.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold_q <= '0;
+    end else if (write && index == 4'd1 && apb_pstrb[3]) begin
+      threshold_q <= apb_pwdata[31:24];
+    end
+  end
+
   // COMMAND LINK
   // A START word carries the current CONFIG, and CONFIG alone is resent whenever the core may have lost it.
   assign launched = command_t'(cmd_data_o);
@@ -229,11 +243,11 @@
     end
   end
 
-  acq_xfer_tx #(.WIDTH(24)) u_command (
+  acq_xfer_tx #(.WIDTH(32)) u_command (
     .clk    (clk),
     .rst_n  (rst_n),
     .send   (start_pending_q || !config_current_q || (launched.cfg != config_q)),
-    .word   ({start_pending_q, config_q}),
+    .word   ({threshold_q, start_pending_q, config_q}),
     .done   (command_done),
     .data_o (cmd_data_o),
     .req_o  (cmd_req_o),
diff -ru a/rtl/acq_peak.sv b/rtl/acq_peak.sv
--- a/rtl/acq_peak.sv
+++ b/rtl/acq_peak.sv
@@ -8,6 +8,7 @@
   input  logic                  pass_final,
   input  logic [4:0]            pass_exp,
   input  logic [2:0]            run_tag,
+  input  logic [7:0]            run_threshold,
   input  logic                  met_valid,
   input  logic [10:0]           met_cell,
   input  logic [LANES*10-1:0]   met_values,
@@ -158,6 +159,10 @@
   logic        taken_q;
   logic [31:0] word_q;
   logic [23:0] total_q;
+  logic [2:0]  result_bin;
+
+  // bin 7 reports no cell: the best metric lies below 4 x THRESHOLD
+  assign result_bin = (best_metric_q < {run_threshold, 2'b00}) ? 3'd7 : best_bin_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -175,7 +180,7 @@
       end
       if (end_q && final_q) begin
         offer_q <= 1'b1;
-        word_q  <= {run_tag, pass_exp, best_bin_q, best_cell_q, best_metric_q};
+        word_q  <= {run_tag, pass_exp, result_bin, best_cell_q, best_metric_q};
         total_q <= sum_q;
       end else if (dm_peak_ready) begin
         offer_q <= 1'b0;
diff -ru a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -15,8 +15,9 @@
 
   // APB to core
   typedef struct packed {
-    logic start;
-    cfg_t cfg;
+    logic [7:0] threshold;  // CONFIG[31:24]
+    logic       start;
+    cfg_t       cfg;
   } command_t;
 
   // core to APB
diff -ru a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -4,7 +4,7 @@
   input  logic        rst_n,
   input  logic        cmd_req_i,
   input  logic        cmd_link_i,
-  input  logic [23:0] cmd_data_i,
+  input  logic [31:0] cmd_data_i,
   output logic        cmd_ack_o,
   output logic        cmd_arm_o,
   output logic        cmd_echo_o,
@@ -35,7 +35,8 @@
   input  logic [31:0] peak_word,
   input  logic [23:0] peak_sum,
   input  logic        peak_taken,
-  output logic [2:0]  run_tag
+  output logic [2:0]  run_tag,
+  output logic [7:0]  run_threshold
 );
 
   import acq_pkg::*;
@@ -50,7 +51,7 @@
   assign accept  = !cmd_data_i[$bits(cfg_t)] || (idle && !park_req);
   assign start   = command_valid && command.start;
 
-  acq_xfer_rx #(.WIDTH(24)) u_command (
+  acq_xfer_rx #(.WIDTH(32)) u_command (
     .clk    (clk),
     .rst_n  (rst_n),
     .req_i  (cmd_req_i),
@@ -93,6 +94,7 @@
   logic       pass_start_q;
   logic [4:0] captures_q;
   logic [2:0] shift_q;
+  logic [7:0] threshold_q;
   logic       agc_q;
   logic [4:0] capture_q;
   logic [4:0] exp_q;
@@ -110,6 +112,7 @@
       pass_start_q <= 1'b0;
       captures_q   <= CFG_RESET.captures;
       shift_q      <= CFG_RESET.shift;
+      threshold_q  <= '0;
       agc_q        <= CFG_RESET.agc;
       capture_q    <= '0;
       exp_q        <= '0;
@@ -123,6 +126,7 @@
         phase_q    <= CAPTURE;
         captures_q <= command.cfg.captures;
         shift_q    <= command.cfg.shift;
+        threshold_q <= command.threshold;
         agc_q      <= command.cfg.agc;
         capture_q  <= '0;
         exp_q      <= '0;
@@ -169,6 +173,7 @@
   assign run_agc      = agc_q;
   assign run_shift    = shift_q;
   assign run_tag      = tag_q;
+  assign run_threshold = threshold_q;
   assign pass_start   = pass_start_q;
   assign pass_first   = (capture_q == 5'd0);
   assign pass_halve   = halve_q;
diff -ru a/rtl/barrow_acq.sv b/rtl/barrow_acq.sv
--- a/rtl/barrow_acq.sv
+++ b/rtl/barrow_acq.sv
@@ -65,7 +65,7 @@
   // APB and core links
   logic        cmd_req;
   logic        cmd_link;
-  logic [23:0] cmd_data;
+  logic [31:0] cmd_data;
   logic        cmd_ack;
   logic        cmd_arm;
   logic        cmd_echo;
@@ -112,6 +112,7 @@
   logic        run_agc;
   logic [2:0]  run_shift;
   logic [2:0]  run_tag;
+  logic [7:0]  run_threshold;
   logic        cap_done;
   logic        pass_start;
   logic        pass_first;
@@ -296,7 +297,8 @@
     .peak_word    (peak_word),
     .peak_sum     (peak_sum),
     .peak_taken   (peak_taken),
-    .run_tag      (run_tag)
+    .run_tag      (run_tag),
+    .run_threshold (run_threshold)
   );
 
   acq_intake u_intake (
@@ -440,6 +442,7 @@
     .pass_final    (pass_final),
     .pass_exp      (pass_exp),
     .run_tag       (run_tag),
+    .run_threshold (run_threshold),
     .met_valid     (lane_met_valid[0]),
     .met_cell      (lane_met_cell[0]),
     .met_values    (met_values),
