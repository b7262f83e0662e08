Release 1.6: the clock controller shows the sleep unit its gate and an echo of its run copy, neither forced by the core's reset, in place of the parked level; the sleep unit takes a park only from a closed gate with a low echo and leaves the waking state only on a high echo, and after its rebuild it keeps run low while slp_req is high and otherwise wakes the core through the waking state; ID version 6.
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
+++ b/rtl/acq_clkctl.sv	2026-12-25 23:41:57.783256165 +0000
@@ -19,7 +19,8 @@
   output logic sleep_rst_n,
   input  logic run,
   input  logic ready,
-  output logic parked,
+  output logic closed,         // the sleep gate's state, for the sleep unit
+  output logic run_echo,       // the run level that the gate follows, for the sleep unit
   input  logic seq_idle,
   input  logic fll_quiet,
   output logic park_req,
@@ -30,7 +31,7 @@
   logic root_clk;
   logic run_sync;
   logic closed_q;  // gate closed
-  logic parked_q;  // gate closed with run seen low since the reset
+  logic echo_q;    // run copy, one edge late
   logic drain_q;   // core asked to park
   logic woken_q;
 
@@ -82,7 +83,7 @@
   // The copies of run and ready are cleared only by the sleep unit's reset, through a flag of it on this
   // clock, and go on sampling through a core reset. After a core reset the park machine therefore acts on
   // levels that it has sampled, and the gate can open at the first edge. Both start low after a sleep
-  // reset, as the sleep unit's own levels do, so parked follows the gate through that reset. Ready falls
+  // reset, as the sleep unit's own levels do, so the park machine holds the gate through that reset. Ready falls
   // only with that reset, so the copy held through a core reset is still true.
   logic sleep_flag;
 
@@ -131,13 +132,19 @@
     end
   end
 
-  // PARKED LEVEL
-  // A register, so that the sleep unit's synchronizer never samples a glitch of the two terms.
-  always_ff @(posedge root_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      parked_q <= 1'b0;
+  // ANSWER LEVELS
+  // The sleep unit takes the core as parked when it sees the gate closed and the echo low, and as woken when
+  // it sees the echo high. The core's reset forces neither: the gate is closed through that reset, and the
+  // echo follows the run copy, which that reset does not touch. A closed gate with a low echo therefore means
+  // that the gate stays closed while run stays low, and a high echo that the controller has seen run high.
+  // The echo takes the copy one edge late. The gate opens on a high copy, so the echo is high at that edge
+  // and falls at the next one at the earliest: the two levels never change together in a way that a sampler
+  // could take for a closed gate with a low echo while the gate opens.
+  always_ff @(posedge root_clk or negedge sleep_flag) begin
+    if (!sleep_flag) begin
+      echo_q <= 1'b0;
     end else begin
-      parked_q <= closed_q && !run_sync;
+      echo_q <= run_sync;
     end
   end
 
@@ -152,7 +159,8 @@
     .gclk    (core_clk)
   );
 
-  assign parked   = parked_q;
+  assign closed   = closed_q;
+  assign run_echo = echo_q;
   assign park_req = drain_q || closed_q;
   assign woken    = woken_q;
 
diff -ruN a/rtl/acq_sleep.sv b/rtl/acq_sleep.sv
--- a/rtl/acq_sleep.sv	2026-12-25 23:41:34.230961027 +0000
+++ b/rtl/acq_sleep.sv	2026-12-26 00:14:07.969619576 +0000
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
@@ -76,11 +79,19 @@
   snapshot_t          snapshot;
 
   // INPUTS
-  acq_sync #(.RESET_VALUE(1'b0)) u_parked_sync (
+  // The clock controller's answer: its gate, and its copy of run, one edge late.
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
@@ -92,8 +103,17 @@
   end
 
   // STATE MACHINE
-  // After reset the unit waits until the parked synchronizer has refilled, then follows the core.
-  assign enter_asleep = parked_sync && ((state_q == PARKING) || ((state_q == REBUILD_2) && slp_req));
+  // The core is parked when the gate is closed and the controller's copy of run, shown by the echo, is low.
+  // The unit looks for a park only while its run is low, and the gate then stays closed. A high echo is the
+  // controller's answer to run high: the unit leaves the waking state only on that answer and drops run only
+  // after it, so a low echo that it sees later was shown after the controller saw run fall. A core reset
+  // forces neither level, so the unit never takes a core in reset for a running one.
+  // After reset the unit waits until both synchronizers have refilled. Its reset cleared the controller's
+  // copy of run with its own, so every level that it then sees answers run low. While slp_req is high it
+  // keeps run low: it takes the asleep state on a park, or else waits for one, as the core finishes any run
+  // and closes the gate. While slp_req is low it raises run and waits for the echo as in a wake.
+  assign parked_seen  = closed_sync && !echo_sync;
+  assign enter_asleep = parked_seen && ((state_q == PARKING) || ((state_q == REBUILD_2) && slp_req));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,12 +131,11 @@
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
@@ -141,7 +160,7 @@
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
