Release 1.4: the command receiver on the ungated core clock for the wake target, parked raised only once the clock controller has seen run low after its reset, the sender's reset flag on each receiver's link synchronizer, APB wait states during the APB reset, partner reset flags synchronized again before use as data, a changed CONFIG sent once ahead of a pending START, and ID version 4.
diff -ruN a/rtl/acq_apb.sv b/rtl/acq_apb.sv
--- a/rtl/acq_apb.sv	2026-12-25 13:53:49.753233674 +0000
+++ b/rtl/acq_apb.sv	2026-12-25 13:53:49.758019328 +0000
@@ -48,7 +48,7 @@
   input  logic        slo_echo_i
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h04, 8'(LANES)};
 
   cfg_t        config_q;
   logic [7:0]  threshold_q;
@@ -64,6 +64,8 @@
   logic        needs_core_q;   // START in this access
   logic        needs_sleep_q;  // SLOPE, TRIM or TEMP in this access
 
+  logic        core_flag;
+  logic        sleep_flag;
   logic        core_up;
   logic        sleep_up;
   logic        core_in_reset;
@@ -92,18 +94,35 @@
   logic        slope_done;
 
   // PARTNER RESET FLAGS
+  // A flag is set asynchronously by the partner's reset port. The links take it as a reset, and every
+  // other use takes it through a second synchronizer, so that an access's answer and its effect come from
+  // one sampled value. The second stages follow the flags through this domain's own reset.
   acq_rst_sync u_core_flag (
     .clk       (clk),
     .rst_n     (rst_core_n),
     .test_mode (test_mode),
-    .rst_n_out (core_up)
+    .rst_n_out (core_flag)
   );
 
   acq_rst_sync u_sleep_flag (
     .clk       (clk),
     .rst_n     (rst_sleep_n),
     .test_mode (test_mode),
-    .rst_n_out (sleep_up)
+    .rst_n_out (sleep_flag)
+  );
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_core_up_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (core_flag),
+    .q     (core_up)
+  );
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_sleep_up_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (sleep_flag),
+    .q     (sleep_up)
   );
 
   assign core_in_reset  = !core_up;
@@ -160,6 +179,7 @@
 
   // RESPONSE
   // The answer is registered in the setup phase, because the port budgets leave no time for a path from input to output.
+  // Ready starts low, so an access during this domain's reset waits and is answered once the reset ends.
   assign slope_hold = apb_pwrite && (index == 4'd8) && !error && slope_pending_q && !slope_done;
   assign decide     = apb_psel && (!apb_penable || !ready_q);
   assign finish     = apb_psel && apb_penable && ready_q;
@@ -167,7 +187,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ready_q       <= 1'b1;
+      ready_q       <= 1'b0;
       error_q       <= 1'b0;
       needs_core_q  <= 1'b0;
       needs_sleep_q <= 1'b0;
@@ -187,8 +207,8 @@
 
   assign apb_prdata  = rdata_q;
   assign apb_pready  = ready_q;
-  // A partner reset that starts after the setup phase still fails the access, since its flag is set
-  // asynchronously and the access phase looks at it again.
+  // A partner reset seen after the setup phase still fails the access, and the write below reads the same
+  // registered values.
   assign apb_pslverr = error_q || (needs_core_q && core_in_reset) || (needs_sleep_q && sleep_in_reset);
 
   // CONFIG
@@ -223,7 +243,29 @@
 
   // COMMAND LINK
   // A START word carries the current CONFIG, and CONFIG alone is resent whenever the core may have lost it.
-  assign launched = command_t'(cmd_data_o);
+  // A changed CONFIG goes in a word of its own ahead of a pending START, because the core takes a START word
+  // only when idle, and a CONFIG inside it would wait for the end of a run. Only one such word goes ahead,
+  // so that a host writing CONFIG without pause cannot hold the START back.
+  logic start_word;
+  logic request_seen_q;
+  logic config_ahead_q;  // a CONFIG word was loaded while the START waited
+
+  assign launched   = command_t'(cmd_data_o);
+  assign start_word = start_pending_q && (config_ahead_q || (config_current_q && (launched.cfg == config_q)));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_seen_q <= 1'b0;
+      config_ahead_q <= 1'b0;
+    end else begin
+      request_seen_q <= cmd_req_o;
+      if (!start_pending_q) begin
+        config_ahead_q <= 1'b0;
+      end else if (cmd_req_o && !request_seen_q && !launched.start) begin
+        config_ahead_q <= 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -247,7 +289,7 @@
     .clk    (clk),
     .rst_n  (rst_n),
     .send   (start_pending_q || !config_current_q || (launched.cfg != config_q)),
-    .word   ({threshold_q, start_pending_q, config_q}),
+    .word   ({threshold_q, start_word, config_q}),
     .done   (command_done),
     .data_o (cmd_data_o),
     .req_o  (cmd_req_o),
@@ -275,6 +317,7 @@
   acq_xfer_rx #(.WIDTH(65)) u_status (
     .clk    (clk),
     .rst_n  (rst_n),
+    .sender_up (core_flag),
     .req_i  (sts_req_i),
     .link_i (sts_link_i),
     .data_i (sts_data_i),
@@ -289,6 +332,7 @@
   acq_xfer_rx #(.WIDTH(31)) u_snapshot (
     .clk    (clk),
     .rst_n  (rst_n),
+    .sender_up (sleep_flag),
     .req_i  (snp_req_i),
     .link_i (snp_link_i),
     .data_i (snp_data_i),
diff -ruN a/rtl/acq_clkctl.sv b/rtl/acq_clkctl.sv
--- a/rtl/acq_clkctl.sv	2026-12-25 13:53:49.750478538 +0000
+++ b/rtl/acq_clkctl.sv	2026-12-25 13:53:49.757137104 +0000
@@ -29,7 +29,8 @@
 
   logic root_clk;
   logic run_sync;
-  logic closed_q;  // gate closed, also the parked level
+  logic closed_q;  // gate closed
+  logic parked_q;  // gate closed with run seen low since the reset
   logic drain_q;   // core asked to park
   logic woken_q;
 
@@ -78,7 +79,9 @@
   );
 
   // SLEEP LEVELS
-  acq_sync #(.RESET_VALUE(1'b0)) u_run_sync (
+  // Run starts high, so that the core reports parked only once it has sampled run low after its reset. A
+  // gate closed by the reset alone opens again when run was still high.
+  acq_sync #(.RESET_VALUE(1'b1)) u_run_sync (
     .clk   (root_clk),
     .rst_n (core_rst_n),
     .d     (run),
@@ -116,6 +119,16 @@
     end
   end
 
+  // PARKED LEVEL
+  // A register, so that the sleep unit's synchronizer never samples a glitch of the two terms.
+  always_ff @(posedge root_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      parked_q <= 1'b0;
+    end else begin
+      parked_q <= closed_q && !run_sync;
+    end
+  end
+
   // CORE GATE
   assign core_root_clk = root_clk;
   assign core_open     = !closed_q;
@@ -127,7 +140,7 @@
     .gclk    (core_clk)
   );
 
-  assign parked   = closed_q;
+  assign parked   = parked_q;
   assign park_req = drain_q || closed_q;
   assign woken    = woken_q;
 
diff -ruN a/rtl/acq_fll.sv b/rtl/acq_fll.sv
--- a/rtl/acq_fll.sv	2026-12-25 13:53:49.753428289 +0000
+++ b/rtl/acq_fll.sv	2026-12-25 13:53:49.758074261 +0000
@@ -153,14 +153,23 @@
 
   // SLEEP RESET FLAG
   // Cleared by rst_sleep_n while this clock is stopped too. Ready counts as low while it is, so that a
-  // sleep reset that this clock never saw still gives a rise of ready.
+  // sleep reset that this clock never saw still gives a rise of ready. The flag is set asynchronously,
+  // so it is synchronized again before it is used as data.
+  logic sleep_flag;
   logic sleep_up;
 
   acq_rst_sync u_sleep_flag (
     .clk       (clk),
     .rst_n     (rst_sleep_n),
     .test_mode (test_mode),
-    .rst_n_out (sleep_up)
+    .rst_n_out (sleep_flag)
+  );
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_sleep_up_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (sleep_flag),
+    .q     (sleep_up)
   );
 
   // RELOAD HANDSHAKE
@@ -227,6 +236,7 @@
   acq_xfer_rx #(.WIDTH(21)) u_reload (
     .clk    (clk),
     .rst_n  (rst_n),
+    .sender_up (sleep_flag),
     .req_i  (rld_req_i),
     .link_i (rld_link_i),
     .data_i (rld_data_i),
diff -ruN a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv	2026-12-25 13:53:49.750819297 +0000
+++ b/rtl/acq_seq.sv	2026-12-25 13:53:49.757233254 +0000
@@ -1,8 +1,9 @@
 // Run sequencer: commands, captures and passes, metric exponent and status words.
 module acq_seq (
   input  logic        clk,
+  input  logic        root_clk,   // ungated core clock, for the command receiver
   input  logic        rst_n,
-  input  logic        rst_apb_n,  // the APB domain's reset port, for its flag
+  input  logic        rst_apb_n,  // the APB domain's reset port, for its flags
   input  logic        test_mode,
   input  logic        cmd_req_i,
   input  logic        cmd_link_i,
@@ -44,18 +45,29 @@
   import acq_pkg::*;
 
   // COMMAND RECEIVER
-  // A START word waits in the link until the core is idle and not parking.
+  // The receiver runs on the ungated clock, so that words written while the core is parked arrive before
+  // the wake. A START word waits in the link until the core is idle and not parking, and is taken only
+  // with the gate open, so the gated logic always sees its pulse.
   command_t command;
   logic     command_valid;
   logic     accept;
   logic     start;
+  logic     apb_link_up;
 
   assign accept  = !cmd_data_i[$bits(cfg_t)] || (idle && !park_req);
   assign start   = command_valid && command.start;
 
+  acq_rst_sync u_apb_link_flag (
+    .clk       (root_clk),
+    .rst_n     (rst_apb_n),
+    .test_mode (test_mode),
+    .rst_n_out (apb_link_up)
+  );
+
   acq_xfer_rx #(.WIDTH(32)) u_command (
-    .clk    (clk),
+    .clk    (root_clk),
     .rst_n  (rst_n),
+    .sender_up (apb_link_up),
     .req_i  (cmd_req_i),
     .link_i (cmd_link_i),
     .data_i (cmd_data_i),
@@ -70,7 +82,7 @@
   logic [3:0] ki_q;
   logic [3:0] kp_q;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge root_clk or negedge rst_n) begin
     if (!rst_n) begin
       ki_q <= CFG_RESET.ki;
       kp_q <= CFG_RESET.kp;
@@ -184,14 +196,23 @@
 
   // APB RESET FLAG
   // Cleared by rst_apb_n while this clock is stopped too, so that an APB reset is seen even where the
-  // APB end has armed itself again before this clock runs.
+  // APB end has armed itself again before this clock runs. The flag is set asynchronously, so it is
+  // synchronized again before it is used as data.
+  logic apb_flag;
   logic apb_up;
 
   acq_rst_sync u_apb_flag (
     .clk       (clk),
     .rst_n     (rst_apb_n),
     .test_mode (test_mode),
-    .rst_n_out (apb_up)
+    .rst_n_out (apb_flag)
+  );
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_apb_up_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (apb_flag),
+    .q     (apb_up)
   );
 
   // STATUS SENDER
diff -ruN a/rtl/acq_sleep.sv b/rtl/acq_sleep.sv
--- a/rtl/acq_sleep.sv	2026-12-25 13:53:49.752058450 +0000
+++ b/rtl/acq_sleep.sv	2026-12-25 13:53:49.757566228 +0000
@@ -155,8 +155,9 @@
   assign slp_ack = ack_q;
 
   // TEMPERATURE STEPS
-  // Both directions use the segment of the lower code, so a step down undoes the same step up.
-  assign step            = (state_q == ASLEEP) && slp_req && parked_sync;
+  // Both directions use the segment of the lower code, so a step down undoes the same step up. The core
+  // cannot leave its park while run is low, so a core reset in this state does not stop the steps.
+  assign step            = (state_q == ASLEEP) && slp_req;
   assign step_up         = reference_q < temp_q;
   assign step_down       = reference_q > temp_q;
   assign reference_below = reference_q - 10'd1;
@@ -196,9 +197,12 @@
 
   assign slp_trim = trim_q;
 
+  // This clock never stops and a core or APB reset lasts three of its cycles, so the link stages here
+  // have sampled the sender's low link before the sender leaves its reset.
   acq_xfer_rx #(.WIDTH(21)) u_trim (
     .clk    (clk),
     .rst_n  (rst_n),
+    .sender_up (1'b1),
     .req_i  (trim_req_i),
     .link_i (trim_link_i),
     .data_i (trim_data_i),
@@ -249,6 +253,7 @@
   acq_xfer_rx #(.WIDTH(16)) u_slope (
     .clk    (clk),
     .rst_n  (rst_n),
+    .sender_up (1'b1),
     .req_i  (slo_req_i),
     .link_i (slo_link_i),
     .data_i (slo_data_i),
diff -ruN a/rtl/acq_xfer_rx.sv b/rtl/acq_xfer_rx.sv
--- a/rtl/acq_xfer_rx.sv	2026-12-25 13:53:49.752854222 +0000
+++ b/rtl/acq_xfer_rx.sv	2026-12-25 13:53:49.757920392 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             sender_up,  // the sender domain's reset flag on this clock
   input  logic             req_i,
   input  logic             link_i,
   input  logic [WIDTH-1:0] data_i,
@@ -32,10 +33,16 @@
     .q     (req_sync)
   );
 
-  // The link starts at 1 too, so an echo low always reports a sampled low link.
+  // The link starts at 1 too, so an echo low always reports a sampled low link. A reset of the sender
+  // sets it as well: this clock may have stopped with the sender's earlier link in its stages, and an echo
+  // of those would answer the sender's new link.
+  logic link_rst_n;
+
+  assign link_rst_n = rst_n && sender_up;
+
   acq_sync #(.RESET_VALUE(1'b1)) u_link_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (link_rst_n),
     .d     (link_i),
     .q     (link_sync)
   );
diff -ruN a/rtl/barrow_acq.sv b/rtl/barrow_acq.sv
--- a/rtl/barrow_acq.sv	2026-12-25 13:53:49.751863114 +0000
+++ b/rtl/barrow_acq.sv	2026-12-25 13:53:49.757657700 +0000
@@ -263,6 +263,7 @@
   // CORE DOMAIN
   acq_seq u_seq (
     .clk          (core_clk),
+    .root_clk     (core_root_clk),
     .rst_n        (core_rst_n),
     .rst_apb_n    (rst_apb_n),
     .test_mode    (test_mode),
