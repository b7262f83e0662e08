Release 1.6: the clock controller shows the sleep unit its gate, cleared by the core's reset, and an echo of its run copy two edges late, in place of the parked level; the sleep unit takes a park only from a shown closed gate with a low echo and leaves the waking state only on a high echo, and after its rebuild it keeps run low while slp_req is high and otherwise wakes the core through the waking state; ID version 6.
diff -ruN a/rtl/acq_apb.sv b/rtl/acq_apb.sv
--- a/rtl/acq_apb.sv	2026-12-25 23:41:34.230789616 +0000
+++ b/rtl/acq_apb.sv	2026-12-25 23:42:13.308880123 +0000
@@ -51,7 +51,7 @@
   input  logic        slo_echo_i
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h05, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4241, 8'h06, 8'(LANES)};
 
   cfg_t        config_q;
   logic [7:0]  threshold_q;
diff -ruN a/rtl/acq_clkctl.sv b/rtl/acq_clkctl.sv
--- a/rtl/acq_clkctl.sv	2026-12-25 23:41:34.230851612 +0000
+++ b/rtl/acq_clkctl.sv	2026-12-26 00:20:48.683053421 +0000
@@ -19,7 +19,8 @@
   output logic sleep_rst_n,
   input  logic run,
   input  logic ready,
-  output logic parked,
+  output logic closed,         // the sleep gate closed, out of the core's reset, for the sleep unit
+  output logic run_echo,       // the run level that the gate follows, for the sleep unit
   input  logic seq_idle,
   input  logic fll_quiet,
   output logic park_req,
@@ -30,7 +31,10 @@
   logic root_clk;
   logic run_sync;
   logic closed_q;  // gate closed
-  logic parked_q;  // gate closed with run seen low since the reset
+  logic closed_d;
+  logic shown_q;   // gate closed, cleared by the core's reset
+  logic echo_early_q;
+  logic echo_q;    // run copy, two edges late
   logic drain_q;   // core asked to park
   logic woken_q;
 
@@ -82,8 +86,8 @@
   // The copies of run and ready are cleared only by the sleep unit's reset, through a flag of it on this
   // clock, and go on sampling through a core reset. After a core reset the park machine therefore acts on
   // levels that it has sampled, and the gate can open at the first edge. Both start low after a sleep
-  // reset, as the sleep unit's own levels do, so parked follows the gate through that reset. Ready falls
-  // only with that reset, so the copy held through a core reset is still true.
+  // reset, as the sleep unit's own levels do, so the park machine holds the gate through that reset. Ready
+  // falls only with that reset, so the copy held through a core reset is still true.
   logic sleep_flag;
 
   acq_rst_sync u_sleep_flag (
@@ -109,35 +113,61 @@
 
   // PARK MACHINE
   // The state holds while the sleep unit rebuilds, so its reset never moves the gate.
+  always_comb begin
+    closed_d = closed_q;
+    if (sleep_ready) begin
+      if (closed_q) begin
+        closed_d = !run_sync;
+      end else if (drain_q && !run_sync && seq_idle && fll_quiet) begin
+        closed_d = 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge root_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       closed_q <= 1'b1;
       drain_q  <= 1'b0;
       woken_q  <= 1'b0;
     end else begin
-      woken_q <= sleep_ready && closed_q && run_sync;
-      if (sleep_ready) begin
-        if (closed_q) begin
-          closed_q <= !run_sync;
-        end else if (!drain_q) begin
+      closed_q <= closed_d;
+      woken_q  <= sleep_ready && closed_q && run_sync;
+      if (sleep_ready && !closed_q) begin
+        if (!drain_q) begin
           drain_q <= !run_sync;
-        end else if (run_sync) begin
+        end else if (run_sync || (seq_idle && fll_quiet)) begin
           drain_q <= 1'b0;
-        end else if (seq_idle && fll_quiet) begin
-          drain_q  <= 1'b0;
-          closed_q <= 1'b1;
         end
       end
     end
   end
 
-  // PARKED LEVEL
-  // A register, so that the sleep unit's synchronizer never samples a glitch of the two terms.
+  // ANSWER LEVELS
+  // The sleep unit takes the core as parked when it sees the gate shown closed and the echo low, and as woken
+  // when it sees the echo high. The shown gate is a twin of the gate that the core's reset clears, so the
+  // sleep unit sees no park until the controller has left that reset, and then sees the gate itself. The
+  // echo is the run copy two edges late, cleared with the copy by the flag of the sleep reset, and the core's
+  // reset does not touch it. A shown closed gate with a low echo therefore means that the gate stays closed
+  // while run stays low, and a high echo that the controller has seen run high.
+  // The two levels cross through separate synchronizers. The gate opens only on a high copy, so the echo
+  // falls two edges after it opens at the earliest, and the gate closes only on a copy that was low for two
+  // edges, so the echo is low from that edge on. As each wire is bounded by a core period, no sample shows
+  // the gate closed with the echo low while the gate is open.
   always_ff @(posedge root_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      parked_q <= 1'b0;
+      shown_q <= 1'b0;
+    end else begin
+      shown_q <= closed_d;
+    end
+  end
+
+  always_ff @(posedge root_clk or negedge sleep_flag) begin
+    if (!sleep_flag) begin
+      echo_early_q <= 1'b0;
+      echo_q       <= 1'b0;
     end else begin
-      parked_q <= closed_q && !run_sync;
+      echo_early_q <= run_sync;
+      echo_q       <= echo_early_q;
     end
   end
 
@@ -152,7 +182,8 @@
     .gclk    (core_clk)
   );
 
-  assign parked   = parked_q;
+  assign closed   = shown_q;
+  assign run_echo = echo_q;
   assign park_req = drain_q || closed_q;
   assign woken    = woken_q;
 
diff -ruN a/rtl/acq_sleep.sv b/rtl/acq_sleep.sv
--- a/rtl/acq_sleep.sv	2026-12-25 23:41:34.230961027 +0000
+++ b/rtl/acq_sleep.sv	2026-12-26 00:20:56.347323991 +0000
@@ -10,7 +10,8 @@
   output logic        slp_ack,
   output logic        run,
   output logic        ready,
-  input  logic        parked,
+  input  logic        closed,
+  input  logic        run_echo,
   input  logic        trim_req_i,
   input  logic        trim_link_i,
   input  logic [20:0] trim_data_i,
@@ -59,7 +60,9 @@
   logic               answer_q;     // reload word owed to the FLL
   logic               snap_current_q;
 
-  logic               parked_sync;
+  logic               closed_sync;
+  logic               echo_sync;
+  logic               parked_seen;
   logic               enter_asleep;
   logic               trim_arrived;
   trim_t              trim_word;
@@ -76,11 +79,20 @@
   snapshot_t          snapshot;
 
   // INPUTS
-  acq_sync #(.RESET_VALUE(1'b0)) u_parked_sync (
+  // The clock controller's answer: its gate, shown closed only out of the core's reset, and its copy of run,
+  // two edges late.
+  acq_sync #(.RESET_VALUE(1'b0)) u_closed_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     (parked),
-    .q     (parked_sync)
+    .d     (closed),
+    .q     (closed_sync)
+  );
+
+  acq_sync #(.RESET_VALUE(1'b0)) u_echo_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (run_echo),
+    .q     (echo_sync)
   );
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -92,8 +104,19 @@
   end
 
   // STATE MACHINE
-  // After reset the unit waits until the parked synchronizer has refilled, then follows the core.
-  assign enter_asleep = parked_sync && ((state_q == PARKING) || ((state_q == REBUILD_2) && slp_req));
+  // The core is parked when the gate is shown closed and the controller's copy of run, shown by the echo, is
+  // low. The unit looks for a park only while its run is low, and the gate then stays closed. A high echo is
+  // the controller's answer to run high: the unit leaves the waking state only on that answer and drops run
+  // only after it, so a low echo that it sees later was shown after the controller saw run fall. The core's
+  // reset clears the shown gate and leaves the echo, so the unit takes no park while the controller is in
+  // that reset, and never takes an answer from it.
+  // After reset the unit waits until both synchronizers have refilled. Its reset cleared the controller's
+  // copy of run with its own, so every level that it then sees answers run low. While slp_req is high it
+  // keeps run low: it takes the asleep state on a park, or else waits for one, as the core finishes any run
+  // and closes the gate, or leaves its reset. While slp_req is low it raises run and waits for the echo as in
+  // a wake.
+  assign parked_seen  = closed_sync && !echo_sync;
+  assign enter_asleep = parked_seen && ((state_q == PARKING) || ((state_q == REBUILD_2) && slp_req));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,12 +134,11 @@
         end
         REBUILD_2: begin
           ready_q <= 1'b1;
-          if (!parked_sync) begin
-            state_q <= AWAKE;
-            run_q   <= 1'b1;
-          end else if (enter_asleep) begin
+          if (enter_asleep) begin
             state_q <= ASLEEP;
             ack_q   <= 1'b1;
+          end else if (slp_req) begin
+            state_q <= PARKING;
           end else begin
             state_q <= WAKING;
             run_q   <= 1'b1;
@@ -141,7 +163,7 @@
           end
         end
         default: begin
-          if (!parked_sync) begin
+          if (echo_sync) begin
             state_q <= AWAKE;
             ack_q   <= 1'b0;
           end
diff -ruN a/rtl/barrow_acq.sv b/rtl/barrow_acq.sv
--- a/rtl/barrow_acq.sv	2026-12-25 23:41:34.230690109 +0000
+++ b/rtl/barrow_acq.sv	2026-12-25 23:41:59.296145903 +0000
@@ -55,7 +55,8 @@
   // sleep and wake
   logic run;
   logic ready;
-  logic parked;
+  logic closed;
+  logic run_echo;
   logic seq_idle;
   logic fll_quiet;
   logic park_req;
@@ -175,7 +176,8 @@
     .sleep_rst_n (sleep_rst_n),
     .run         (run),
     .ready       (ready),
-    .parked      (parked),
+    .closed      (closed),
+    .run_echo    (run_echo),
     .seq_idle    (seq_idle),
     .fll_quiet   (fll_quiet),
     .park_req    (park_req),
@@ -239,7 +241,8 @@
     .slp_ack     (slp_ack),
     .run         (run),
     .ready       (ready),
-    .parked      (parked),
+    .closed      (closed),
+    .run_echo    (run_echo),
     .trim_req_i  (trim_req),
     .trim_link_i (trim_link),
     .trim_data_i (trim_data),
