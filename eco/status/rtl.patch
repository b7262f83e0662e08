Release 1.3: flags of rst_apb_n and rst_sleep_n on the core clock, so that the status word and the trim are sent again after those resets even when the core clock was stopped through them, and ID version 3.
--- a/rtl/acq_apb.sv
+++ b/rtl/acq_apb.sv
@@ -48,7 +48,7 @@
   input  logic        slo_echo_i
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h03, 8'(LANES)};
 
   cfg_t        config_q;
   logic [7:0]  threshold_q;
--- a/rtl/acq_fll.sv
+++ b/rtl/acq_fll.sv
@@ -4,6 +4,8 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_sleep_n,  // the sleep domain's reset port, for its flag
+  input  logic        test_mode,
   input  logic        dm_pilot_valid,
   input  logic [31:0] dm_pilot_data,
   output logic        dm_pilot_ready,
@@ -149,9 +151,21 @@
     end
   end
 
+  // SLEEP RESET FLAG
+  // Cleared by rst_sleep_n while this clock is stopped too. Ready counts as low while it is, so that a
+  // sleep reset that this clock never saw still gives a rise of ready.
+  logic sleep_up;
+
+  acq_rst_sync u_sleep_flag (
+    .clk       (clk),
+    .rst_n     (rst_sleep_n),
+    .test_mode (test_mode),
+    .rst_n_out (sleep_up)
+  );
+
   // RELOAD HANDSHAKE
   // A request is repeated when the sleep unit comes back from reset, since its answer may be lost.
-  assign ready_rise = sleep_ready && !ready_seen_q;
+  assign ready_rise = sleep_ready && sleep_up && !ready_seen_q;
   assign asked      = trim_data_o[20];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -160,7 +174,7 @@
       waiting_q    <= 1'b1;
       ask_q        <= 1'b1;
     end else begin
-      ready_seen_q <= sleep_ready;
+      ready_seen_q <= sleep_ready && sleep_up;
       if (woken) begin
         waiting_q <= 1'b1;
         ask_q     <= 1'b1;
--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -2,6 +2,8 @@
 module acq_seq (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_apb_n,  // the APB domain's reset port, for its flag
+  input  logic        test_mode,
   input  logic        cmd_req_i,
   input  logic        cmd_link_i,
   input  logic [31:0] cmd_data_i,
@@ -180,8 +182,21 @@
   assign pass_exp     = exp_q;
   assign pass_final   = final_pass;
 
+  // APB RESET FLAG
+  // Cleared by rst_apb_n while this clock is stopped too, so that an APB reset is seen even where the
+  // APB end has armed itself again before this clock runs.
+  logic apb_up;
+
+  acq_rst_sync u_apb_flag (
+    .clk       (clk),
+    .rst_n     (rst_apb_n),
+    .test_mode (test_mode),
+    .rst_n_out (apb_up)
+  );
+
   // STATUS SENDER
-  // A word is sent whenever the status differs from the last word acknowledged, and once after reset.
+  // A word is sent whenever the status differs from the last word acknowledged, and once after a reset of
+  // either end.
   status_t status;
   status_t sent_q;
   logic    fresh_q;
@@ -206,6 +221,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fresh_q <= 1'b1;
+    end else if (!apb_up) begin
+      fresh_q <= 1'b1;
     end else if (status_done) begin
       fresh_q <= 1'b0;
     end
--- a/rtl/barrow_acq.sv
+++ b/rtl/barrow_acq.sv
@@ -264,6 +264,8 @@
   acq_seq u_seq (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .rst_apb_n    (rst_apb_n),
+    .test_mode    (test_mode),
     .cmd_req_i    (cmd_req),
     .cmd_link_i   (cmd_link),
     .cmd_data_i   (cmd_data),
@@ -457,6 +459,8 @@
   acq_fll u_fll (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .rst_sleep_n    (rst_sleep_n),
+    .test_mode      (test_mode),
     .dm_pilot_valid (dm_pilot_valid),
     .dm_pilot_data  (dm_pilot_data),
     .dm_pilot_ready (dm_pilot_ready),
