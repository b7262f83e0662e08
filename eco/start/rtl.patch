Release 1.5: the receiver's reset flag on each transfer sender's arm synchronizer, so that no word is loaded on an armed level from before the sender's clock stopped; START words alone on a two-phase command link whose request level only the core's reset clears, with the run fields, while KI and KP go on a loop link of their own; the clock controller's copies of run and ready cleared only by the sleep unit's reset; ID version 5.
diff -ruN a/rtl/acq_apb.sv b/rtl/acq_apb.sv
--- a/rtl/acq_apb.sv	2026-12-25 18:51:53.547622093 +0000
+++ b/rtl/acq_apb.sv	2026-12-25 19:14:37.708136872 +0000
@@ -1,4 +1,4 @@
-// APB4 register slave with the command, status, snapshot and slope links.
+// APB4 register slave with the command, loop, status, snapshot and slope links.
 module acq_apb
   import acq_pkg::*;
 #(
@@ -23,11 +23,14 @@
   input  logic        rst_sleep_n,
   input  logic        test_mode,
   output logic        cmd_req_o,
-  output logic        cmd_link_o,
-  output logic [31:0] cmd_data_o,
+  output logic [22:0] cmd_data_o,
   input  logic        cmd_ack_i,
-  input  logic        cmd_arm_i,
-  input  logic        cmd_echo_i,
+  output logic        loop_req_o,
+  output logic        loop_link_o,
+  output logic [7:0]  loop_data_o,
+  input  logic        loop_ack_i,
+  input  logic        loop_arm_i,
+  input  logic        loop_echo_i,
   input  logic        sts_req_i,
   input  logic        sts_link_i,
   input  logic [64:0] sts_data_i,
@@ -48,12 +51,12 @@
   input  logic        slo_echo_i
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h04, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h05, 8'(LANES)};
 
   cfg_t        config_q;
   logic [7:0]  threshold_q;
   logic        start_pending_q;
-  logic        config_current_q;  // core holds the CONFIG value in the launch register
+  logic        gains_current_q;  // core holds the KI and KP values in the launch register
   logic [15:0] slope_q;
   logic        slope_pending_q;
   logic        status_seen_q;
@@ -80,11 +83,10 @@
   logic        finish;
   logic        write;
   logic [31:0] rdata;
-  // the threshold bits of the word in the link are never compared
-  // verilator lint_off UNUSEDSIGNAL
-  command_t    launched;
-  // verilator lint_on UNUSEDSIGNAL
+  command_t    command;
   logic        command_done;
+  gains_t      gains;
+  logic        gains_done;
   logic        status_arrived;
   status_t     status_word;
   status_t     status;
@@ -231,8 +233,6 @@
     end
   end
 
-  // The threshold is read only from a START word, which always carries the current value, so a change of
-  // the threshold alone sends no word of its own.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold_q <= '0;
@@ -242,61 +242,63 @@
   end
 
   // COMMAND LINK
-  // A START word carries the current CONFIG, and CONFIG alone is resent whenever the core may have lost it.
-  // A changed CONFIG goes in a word of its own ahead of a pending START, because the core takes a START word
-  // only when idle, and a CONFIG inside it would wait for the end of a run. Only one such word goes ahead,
-  // so that a host writing CONFIG without pause cannot hold the START back.
-  logic start_word;
-  logic request_seen_q;
-  logic config_ahead_q;  // a CONFIG word was loaded while the START waited
-
-  assign launched   = command_t'(cmd_data_o);
-  assign start_word = start_pending_q && (config_ahead_q || (config_current_q && (launched.cfg == config_q)));
-
+  // A START word carries the fields that apply at a run start, as the register holds them when the word is
+  // sent. It waits in the link while the core runs or is parked, which holds back no other word. The link is
+  // two-phase and both resets clear it, so that a START written during a park needs no core edge before the
+  // wake, whatever the earlier words and resets left.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      request_seen_q <= 1'b0;
-      config_ahead_q <= 1'b0;
-    end else begin
-      request_seen_q <= cmd_req_o;
-      if (!start_pending_q) begin
-        config_ahead_q <= 1'b0;
-      end else if (cmd_req_o && !request_seen_q && !launched.start) begin
-        config_ahead_q <= 1'b1;
-      end
+      start_pending_q <= 1'b0;
+    end else if (write && start) begin
+      start_pending_q <= 1'b1;
+    end else if (command_done) begin
+      start_pending_q <= 1'b0;
     end
   end
 
+  assign command = '{threshold: threshold_q, gain: config_q.gain, agc: config_q.agc, shift: config_q.shift,
+                     captures: config_q.captures};
+
+  acq_toggle_tx #(.WIDTH($bits(command_t))) u_command (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .receiver_up (core_flag),
+    .send        (start_pending_q),
+    .word        (command),
+    .done        (command_done),
+    .data_o      (cmd_data_o),
+    .req_o       (cmd_req_o),
+    .ack_i       (cmd_ack_i)
+  );
+
+  // LOOP LINK
+  // KI and KP go on a link of their own, so that a change reaches the FLL during a run or a park. They are
+  // sent again whenever the core may have lost them.
+  assign gains = '{kp: config_q.kp, ki: config_q.ki};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      start_pending_q  <= 1'b0;
-      config_current_q <= 1'b0;
-    end else begin
-      if (write && start) begin
-        start_pending_q <= 1'b1;
-      end else if (command_done && launched.start) begin
-        start_pending_q <= 1'b0;
-      end
-      if (!cmd_link_o || core_in_reset) begin
-        config_current_q <= 1'b0;
-      end else if (command_done) begin
-        config_current_q <= 1'b1;
-      end
+      gains_current_q <= 1'b0;
+    end else if (!loop_link_o || core_in_reset) begin
+      gains_current_q <= 1'b0;
+    end else if (gains_done) begin
+      gains_current_q <= 1'b1;
     end
   end
 
-  acq_xfer_tx #(.WIDTH(32)) u_command (
-    .clk    (clk),
-    .rst_n  (rst_n),
-    .send   (start_pending_q || !config_current_q || (launched.cfg != config_q)),
-    .word   ({threshold_q, start_word, config_q}),
-    .done   (command_done),
-    .data_o (cmd_data_o),
-    .req_o  (cmd_req_o),
-    .link_o (cmd_link_o),
-    .ack_i  (cmd_ack_i),
-    .arm_i (cmd_arm_i),
-    .echo_i (cmd_echo_i)
+  acq_xfer_tx #(.WIDTH($bits(gains_t))) u_loop (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .receiver_up (core_flag),
+    .send        (!gains_current_q || (gains_t'(loop_data_o) != gains)),
+    .word        (gains),
+    .done        (gains_done),
+    .data_o      (loop_data_o),
+    .req_o       (loop_req_o),
+    .link_o      (loop_link_o),
+    .ack_i       (loop_ack_i),
+    .arm_i       (loop_arm_i),
+    .echo_i      (loop_echo_i)
   );
 
   // STATUS AND SNAPSHOT
@@ -364,6 +366,7 @@
   acq_xfer_tx #(.WIDTH(16)) u_slope (
     .clk    (clk),
     .rst_n  (rst_n),
+    .receiver_up (sleep_flag),
     .send   (slope_pending_q),
     .word   (slope_q),
     .done   (slope_done),
diff -ruN a/rtl/acq_clkctl.sv b/rtl/acq_clkctl.sv
--- a/rtl/acq_clkctl.sv	2026-12-25 18:51:53.547679571 +0000
+++ b/rtl/acq_clkctl.sv	2026-12-25 20:28:35.056050943 +0000
@@ -79,18 +79,30 @@
   );
 
   // SLEEP LEVELS
-  // Run starts high, so that the core reports parked only once it has sampled run low after its reset. A
-  // gate closed by the reset alone opens again when run was still high.
-  acq_sync #(.RESET_VALUE(1'b1)) u_run_sync (
+  // The copies of run and ready are cleared only by the sleep unit's reset, through a flag of it on this
+  // clock, and go on sampling through a core reset. After a core reset the park machine therefore acts on
+  // levels that it has sampled, and the gate can open at the first edge. Both start low after a sleep
+  // reset, as the sleep unit's own levels do, so parked follows the gate through that reset. Ready falls
+  // only with that reset, so the copy held through a core reset is still true.
+  logic sleep_flag;
+
+  acq_rst_sync u_sleep_flag (
+    .clk       (root_clk),
+    .rst_n     (rst_sleep_n),
+    .test_mode (test_mode),
+    .rst_n_out (sleep_flag)
+  );
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_run_sync (
     .clk   (root_clk),
-    .rst_n (core_rst_n),
+    .rst_n (sleep_flag),
     .d     (run),
     .q     (run_sync)
   );
 
   acq_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
     .clk   (root_clk),
-    .rst_n (core_rst_n),
+    .rst_n (sleep_flag),
     .d     (ready),
     .q     (sleep_ready)
   );
diff -ruN a/rtl/acq_fll.sv b/rtl/acq_fll.sv
--- a/rtl/acq_fll.sv	2026-12-25 18:51:53.546668375 +0000
+++ b/rtl/acq_fll.sv	2026-12-25 18:53:38.847096702 +0000
@@ -221,6 +221,7 @@
   acq_xfer_tx #(.WIDTH(21)) u_trim (
     .clk    (clk),
     .rst_n  (rst_n),
+    .receiver_up (sleep_flag),
     .send   (send),
     .word   ({waiting_q, trim_q}),
     .done   (trim_done),
diff -ruN a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
--- a/rtl/acq_pkg.sv	2026-12-25 18:51:53.547152212 +0000
+++ b/rtl/acq_pkg.sv	2026-12-25 18:53:11.660752261 +0000
@@ -13,13 +13,21 @@
 
   localparam cfg_t CFG_RESET = '{kp: 4'd2, ki: 4'd4, gain: 6'd40, agc: 1'b0, shift: 3'd4, captures: 5'd1};
 
-  // APB to core
+  // APB to core, a START with the fields that apply at a run start
   typedef struct packed {
     logic [7:0] threshold;  // CONFIG[31:24]
-    logic       start;
-    cfg_t       cfg;
+    logic [5:0] gain;
+    logic       agc;
+    logic [2:0] shift;
+    logic [4:0] captures;
   } command_t;
 
+  // APB to core, the FLL's loop gains
+  typedef struct packed {
+    logic [3:0] kp;
+    logic [3:0] ki;
+  } gains_t;
+
   // core to APB
   typedef struct packed {
     logic        busy;
diff -ruN a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv	2026-12-25 18:51:53.547764299 +0000
+++ b/rtl/acq_seq.sv	2026-12-25 19:46:20.006520773 +0000
@@ -1,16 +1,19 @@
 // Run sequencer: commands, captures and passes, metric exponent and status words.
 module acq_seq (
   input  logic        clk,
-  input  logic        root_clk,   // ungated core clock, for the command receiver
+  input  logic        root_clk,   // ungated core clock, for the command and loop receivers
   input  logic        rst_n,
   input  logic        rst_apb_n,  // the APB domain's reset port, for its flags
   input  logic        test_mode,
   input  logic        cmd_req_i,
-  input  logic        cmd_link_i,
-  input  logic [31:0] cmd_data_i,
+  input  logic [22:0] cmd_data_i,
   output logic        cmd_ack_o,
-  output logic        cmd_arm_o,
-  output logic        cmd_echo_o,
+  input  logic        loop_req_i,
+  input  logic        loop_link_i,
+  input  logic [7:0]  loop_data_i,
+  output logic        loop_ack_o,
+  output logic        loop_arm_o,
+  output logic        loop_echo_o,
   output logic        sts_req_o,
   output logic        sts_link_o,
   output logic [64:0] sts_data_o,
@@ -44,19 +47,16 @@
 
   import acq_pkg::*;
 
-  // COMMAND RECEIVER
-  // The receiver runs on the ungated clock, so that words written while the core is parked arrive before
-  // the wake. A START word waits in the link until the core is idle and not parking, and is taken only
-  // with the gate open, so the gated logic always sees its pulse.
+  // COMMAND AND LOOP RECEIVERS
+  // Both run on the ungated clock, so that words written while the core is parked arrive before the wake.
+  // A START word waits in the link until the core is idle and not parking, and is taken only with the gate
+  // open, so the gated logic always sees its pulse.
   command_t command;
-  logic     command_valid;
-  logic     accept;
   logic     start;
+  gains_t   gains;
+  logic     gains_valid;
   logic     apb_link_up;
 
-  assign accept  = !cmd_data_i[$bits(cfg_t)] || (idle && !park_req);
-  assign start   = command_valid && command.start;
-
   acq_rst_sync u_apb_link_flag (
     .clk       (root_clk),
     .rst_n     (rst_apb_n),
@@ -64,19 +64,30 @@
     .rst_n_out (apb_link_up)
   );
 
-  acq_xfer_rx #(.WIDTH(32)) u_command (
-    .clk    (root_clk),
-    .rst_n  (rst_n),
+  acq_toggle_rx #(.WIDTH($bits(command_t))) u_command (
+    .clk       (root_clk),
+    .rst_n     (rst_n),
+    .req_i     (cmd_req_i),
+    .data_i    (cmd_data_i),
+    .ack_o     (cmd_ack_o),
+    .accept    (idle && !park_req),
+    .valid     (start),
+    .word      (command)
+  );
+
+  acq_xfer_rx #(.WIDTH($bits(gains_t))) u_loop (
+    .clk       (root_clk),
+    .rst_n     (rst_n),
     .sender_up (apb_link_up),
-    .req_i  (cmd_req_i),
-    .link_i (cmd_link_i),
-    .data_i (cmd_data_i),
-    .ack_o  (cmd_ack_o),
-    .arm_o (cmd_arm_o),
-    .echo_o (cmd_echo_o),
-    .accept (accept),
-    .valid  (command_valid),
-    .word   (command)
+    .req_i     (loop_req_i),
+    .link_i    (loop_link_i),
+    .data_i    (loop_data_i),
+    .ack_o     (loop_ack_o),
+    .arm_o     (loop_arm_o),
+    .echo_o    (loop_echo_o),
+    .accept    (1'b1),
+    .valid     (gains_valid),
+    .word      (gains)
   );
 
   logic [3:0] ki_q;
@@ -86,9 +97,9 @@
     if (!rst_n) begin
       ki_q <= CFG_RESET.ki;
       kp_q <= CFG_RESET.kp;
-    end else if (command_valid) begin
-      ki_q <= command.cfg.ki;
-      kp_q <= command.cfg.kp;
+    end else if (gains_valid) begin
+      ki_q <= gains.ki;
+      kp_q <= gains.kp;
     end
   end
 
@@ -138,10 +149,10 @@
       if (start) begin
         run_q      <= 1'b1;
         phase_q    <= CAPTURE;
-        captures_q <= command.cfg.captures;
-        shift_q    <= command.cfg.shift;
+        captures_q <= command.captures;
+        shift_q    <= command.shift;
         threshold_q <= command.threshold;
-        agc_q      <= command.cfg.agc;
+        agc_q      <= command.agc;
         capture_q  <= '0;
         exp_q      <= '0;
         halve_q    <= 1'b0;
@@ -183,7 +194,7 @@
   assign run_start    = start_q;
   assign run_active   = run_q;
   assign run_captures = captures_q;
-  assign run_gain     = command.cfg.gain;
+  assign run_gain     = command.gain;
   assign run_agc      = agc_q;
   assign run_shift    = shift_q;
   assign run_tag      = tag_q;
@@ -228,6 +239,7 @@
   acq_xfer_tx #(.WIDTH(65)) u_status (
     .clk    (clk),
     .rst_n  (rst_n),
+    .receiver_up (apb_flag),
     .send   (fresh_q || (status != sent_q)),
     .word   (status),
     .done   (status_done),
diff -ruN a/rtl/acq_sleep.sv b/rtl/acq_sleep.sv
--- a/rtl/acq_sleep.sv	2026-12-25 18:51:53.546835147 +0000
+++ b/rtl/acq_sleep.sv	2026-12-25 18:53:55.835332680 +0000
@@ -223,9 +223,12 @@
     end
   end
 
+  // The arm synchronizers here sample every reset of a receiver, which lasts three cycles of this clock, so
+  // they need no flag of it.
   acq_xfer_tx #(.WIDTH(21)) u_reload (
     .clk    (clk),
     .rst_n  (rst_n),
+    .receiver_up (1'b1),
     .send   (answer_q),
     .word   ({trim_valid_q, trim_q}),
     .done   (reload_done),
@@ -282,6 +285,7 @@
   acq_xfer_tx #(.WIDTH(31)) u_snapshot (
     .clk    (clk),
     .rst_n  (rst_n),
+    .receiver_up (1'b1),
     .send   (!snap_current_q || (snp_data_o != snapshot)),
     .word   (snapshot),
     .done   (snap_done),
diff -ruN a/rtl/acq_toggle_rx.sv b/rtl/acq_toggle_rx.sv
--- a/rtl/acq_toggle_rx.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/acq_toggle_rx.sv	2026-12-25 19:46:19.819248022 +0000
@@ -0,0 +1,63 @@
+// Receiving end of a two-phase clock-domain transfer.
+module acq_toggle_rx #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             req_i,
+  input  logic [WIDTH-1:0] data_i,
+  output logic             ack_o,
+  input  logic             accept,
+  output logic             valid,
+  output logic [WIDTH-1:0] word
+);
+
+  logic             req_sync;
+  logic             ack_q;
+  logic             valid_q;
+  logic [WIDTH-1:0] data_q;
+  logic             take;
+
+  // The sender clears its request with this end's reset, so the synchronizer starts at 0 too.
+  acq_sync #(.RESET_VALUE(1'b0)) u_req_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (req_i),
+    .q     (req_sync)
+  );
+
+  // HANDSHAKE
+  // A request that differs from the acknowledge is a new word.
+  assign take = (req_sync != ack_q) && accept;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ack_q   <= 1'b0;
+      valid_q <= 1'b0;
+    end else begin
+      valid_q <= take;
+      if (take) begin
+        ack_q <= req_sync;
+      end
+    end
+  end
+
+  // capture register, never reset
+  always_ff @(posedge clk) begin
+    if (take) begin
+      data_q <= data_i;
+    end
+  end
+
+  assign ack_o = ack_q;
+  assign valid = valid_q;
+  assign word  = data_q;
+
+  // PROTOCOL CHECKS
+  /* verilator lint_off SYNCASYNCNET */
+  settled_data: assert property (@(posedge clk) disable iff (!rst_n) !(req_sync != ack_q && $past(req_sync) != $past(ack_q) && $past(rst_n)) || (data_i === $past(data_i)));
+  word_held: assert property (@(posedge clk) disable iff (!rst_n) (data_q === $past(data_q)) || $past(take));
+
+  /* verilator lint_on SYNCASYNCNET */
+
+endmodule
diff -ruN a/rtl/acq_toggle_tx.sv b/rtl/acq_toggle_tx.sv
--- a/rtl/acq_toggle_tx.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/acq_toggle_tx.sv	2026-12-25 21:08:45.564235200 +0000
@@ -0,0 +1,97 @@
+// Sending end of a two-phase clock-domain transfer that keeps its request level through its own reset.
+module acq_toggle_tx #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             receiver_up,  // the receiver domain's reset flag on this clock
+  input  logic             send,
+  input  logic [WIDTH-1:0] word,
+  output logic             done,
+  output logic [WIDTH-1:0] data_o,
+  output logic             req_o,
+  input  logic             ack_i
+);
+
+  logic             req_q;
+  logic             idle_q;
+  logic             launch_q;
+  logic             busy_q;
+  logic             done_q;
+  logic [WIDTH-1:0] data_q;
+  logic             ack_sync;
+  logic             load;
+
+  // RESETS
+  // The receiver's reset clears its acknowledge, so it clears the request and the acknowledge synchronizer
+  // here too, also while this clock is stopped, and both levels start equal. This end's own reset leaves
+  // both as they are, so the receiver never sees a change that no word made, the word in flight is still
+  // taken once, and the synchronizer already holds the acknowledge when the reset ends.
+  logic protocol_rst_n;
+
+  assign protocol_rst_n = rst_n && receiver_up;
+
+  always_ff @(posedge clk or negedge receiver_up) begin
+    if (!receiver_up) begin
+      req_q <= 1'b0;
+    end else if (launch_q) begin
+      req_q <= !req_q;
+    end
+  end
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
+    .clk   (clk),
+    .rst_n (receiver_up),
+    .d     (ack_i),
+    .q     (ack_sync)
+  );
+
+  // HANDSHAKE
+  // Each word toggles the request, and the receiver answers by copying it to the acknowledge. A reset that
+  // lands within a cycle can only take a load away: load is the product of two terms that the reset clears,
+  // and the launch register is loaded one edge before the request changes, so a word that the reset cut
+  // while it was loaded is never launched.
+  assign load = idle_q && send;
+
+  always_ff @(posedge clk or negedge protocol_rst_n) begin
+    if (!protocol_rst_n) begin
+      idle_q   <= 1'b0;
+      launch_q <= 1'b0;
+      busy_q   <= 1'b0;
+      done_q   <= 1'b0;
+    end else begin
+      launch_q <= load;
+      done_q   <= busy_q && (ack_sync == req_q);
+      if (load) begin
+        idle_q <= 1'b0;
+      end else if (!launch_q && !busy_q && !done_q && (ack_sync == req_q)) begin
+        idle_q <= 1'b1;
+      end
+      if (launch_q) begin
+        busy_q <= 1'b1;
+      end else if (busy_q && (ack_sync == req_q)) begin
+        busy_q <= 1'b0;
+      end
+    end
+  end
+
+  // launch register, never reset
+  always_ff @(posedge clk) begin
+    if (load) begin
+      data_q <= word;
+    end
+  end
+
+  assign done   = done_q;
+  assign data_o = data_q;
+  assign req_o  = req_q;
+
+  // PROTOCOL CHECKS
+  /* verilator lint_off SYNCASYNCNET */
+  data_held: assert property (@(posedge clk) disable iff (!protocol_rst_n) (ack_sync == req_q) || (data_q === $past(data_q)) || $past(load));
+  one_done: assert property (@(posedge clk) disable iff (!protocol_rst_n) !(done_q && busy_q));
+  load_when_idle: assert property (@(posedge clk) disable iff (!protocol_rst_n) !load || (!launch_q && !busy_q && !done_q));
+
+  /* verilator lint_on SYNCASYNCNET */
+
+endmodule
diff -ruN a/rtl/acq_xfer_tx.sv b/rtl/acq_xfer_tx.sv
--- a/rtl/acq_xfer_tx.sv	2026-12-25 18:51:53.547566829 +0000
+++ b/rtl/acq_xfer_tx.sv	2026-12-25 18:53:11.660534292 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             receiver_up,  // the receiver domain's reset flag on this clock
   input  logic             send,
   input  logic [WIDTH-1:0] word,
   output logic             done,
@@ -43,10 +44,17 @@
     .q     (echo_sync)
   );
 
-  // The receiver is armed once it has sampled the request low after its reset.
+  // The receiver is armed once it has sampled the request low after its reset. A reset of the receiver
+  // clears this synchronizer too: this clock may have stopped with the receiver's earlier armed level in its
+  // stages while the receiver was reset and armed itself again, and a word loaded on that level would be
+  // taken and then sent once more.
+  logic arm_rst_n;
+
+  assign arm_rst_n = rst_n && receiver_up;
+
   acq_sync #(.RESET_VALUE(1'b0)) u_arm_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (arm_rst_n),
     .d     (arm_i),
     .q     (arm_sync)
   );
diff -ruN a/rtl/barrow_acq.sv b/rtl/barrow_acq.sv
--- a/rtl/barrow_acq.sv	2026-12-25 18:51:53.547494494 +0000
+++ b/rtl/barrow_acq.sv	2026-12-25 19:14:37.710002931 +0000
@@ -64,11 +64,14 @@
 
   // APB and core links
   logic        cmd_req;
-  logic        cmd_link;
-  logic [31:0] cmd_data;
+  logic [22:0] cmd_data;
   logic        cmd_ack;
-  logic        cmd_arm;
-  logic        cmd_echo;
+  logic        loop_req;
+  logic        loop_link;
+  logic [7:0]  loop_data;
+  logic        loop_ack;
+  logic        loop_arm;
+  logic        loop_echo;
   logic        sts_req;
   logic        sts_link;
   logic [64:0] sts_data;
@@ -198,11 +201,14 @@
     .rst_sleep_n (rst_sleep_n),
     .test_mode   (test_mode),
     .cmd_req_o   (cmd_req),
-    .cmd_link_o  (cmd_link),
     .cmd_data_o  (cmd_data),
     .cmd_ack_i   (cmd_ack),
-    .cmd_arm_i  (cmd_arm),
-    .cmd_echo_i  (cmd_echo),
+    .loop_req_o  (loop_req),
+    .loop_link_o (loop_link),
+    .loop_data_o (loop_data),
+    .loop_ack_i  (loop_ack),
+    .loop_arm_i  (loop_arm),
+    .loop_echo_i (loop_echo),
     .sts_req_i   (sts_req),
     .sts_link_i  (sts_link),
     .sts_data_i  (sts_data),
@@ -268,11 +274,14 @@
     .rst_apb_n    (rst_apb_n),
     .test_mode    (test_mode),
     .cmd_req_i    (cmd_req),
-    .cmd_link_i   (cmd_link),
     .cmd_data_i   (cmd_data),
     .cmd_ack_o    (cmd_ack),
-    .cmd_arm_o   (cmd_arm),
-    .cmd_echo_o   (cmd_echo),
+    .loop_req_i   (loop_req),
+    .loop_link_i  (loop_link),
+    .loop_data_i  (loop_data),
+    .loop_ack_o   (loop_ack),
+    .loop_arm_o   (loop_arm),
+    .loop_echo_o  (loop_echo),
     .sts_req_o    (sts_req),
     .sts_link_o   (sts_link),
     .sts_data_o   (sts_data),
