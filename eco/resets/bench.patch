The release 1.4 bench checks a run's first sample after a wake with a START pending, slp_ack after a core reset just before a park, the status link after a core reset with clk_apb stopped, APB wait states after rst_apb_n, a CONFIG word ahead of a pending START, the bound on taking a START and the timing of STATUS[2] and STATUS[3], reads ID version 4, and the transfer check gives the receiver the sender's reset flag and adds stale echo cases.
--- a/tb/barrow_acq_tb.sv
+++ b/tb/barrow_acq_tb.sv
@@ -169,11 +169,15 @@
   // CLOCKS
   bit     core_hold = 0;
   bit     apb_hold = 0;
+  bit     apb_hold_high = 0;
   bit     scan_on = 0;
   bit     scan_follow = 0;
   longint core_edges = 0;
+  longint apb_edges = 0;
+  int     apb_edges_out = 0;   // clk_apb edges since rst_apb_n rose, 0 while it is low
 
   logic        pre_fe_valid = 0;
+  logic        pre_fe_stream = 0;
   logic [5:0]  pre_fe_gain = 0;
   logic        pre_peak_valid = 0;
   logic        pre_peak_ready = 0;
@@ -186,6 +190,7 @@
   logic [31:0] pre_prdata = 0;
   logic        pre_slp_ack = 0;
   logic [19:0] pre_slp_trim = 0;
+  logic        pre_core_slp_ack = 0;
 
   // Each generator samples the ports just before its rising edge, so the
   // monitors see exactly what the design sees at that edge.
@@ -194,6 +199,7 @@
     forever begin
       if (core_hold) wait (!core_hold);
       pre_fe_valid    = fe_valid;
+      pre_fe_stream   = fe_stream;
       pre_fe_gain     = fe_gain;
       pre_peak_valid  = dm_peak_valid;
       pre_peak_ready  = dm_peak_ready;
@@ -201,6 +207,7 @@
       pre_pilot_valid = dm_pilot_valid;
       pre_pilot_ready = dm_pilot_ready;
       pre_pilot_data  = dm_pilot_data;
+      pre_core_slp_ack = slp_ack;
       core_edges++;
       clk_core = 1;
       #(core_half);
@@ -216,8 +223,12 @@
       pre_pready  = apb_pready;
       pre_pslverr = apb_pslverr;
       pre_prdata  = apb_prdata;
+      if (!rst_apb_n) apb_edges_out = 0;
+      else if (apb_edges_out < 1000) apb_edges_out++;
+      apb_edges++;
       clk_apb = 1;
       #(apb_half);
+      if (apb_hold_high) wait (!apb_hold_high);
       clk_apb = 0;
       #(apb_half);
     end
@@ -326,6 +337,8 @@
 
   // CORE PORTS
   bit     fe_enable = 0;
+  bit     fe_filler = 0;   // fe_valid high with zero samples while the stream is off
+  bit     fe_stream = 0;
   int     fe_count = 0;
   int     fe_lines = 1;
   int     fe_captures = 1;
@@ -361,6 +374,7 @@
   bit     peak_hold = 0;
   logic [31:0] peak_held = 0;
   bit     core_reset_seen = 0;
+  bit     peak_parked_seen = 0;
   logic [31:0] core_peak = 0;   // PEAK and METRIC_SUM that the core holds, from the model
   logic [31:0] core_sum = 0;
   bit     figure_armed = 0;
@@ -388,6 +402,11 @@
         else if (pre_peak_data !== peak_held)
           fail($sformatf("dm_peak_data changed from %08h to %08h while held", peak_held, pre_peak_data));
       end
+      // A core parks only after its peak word is taken.
+      if (pre_peak_valid && pre_core_slp_ack && !peak_parked_seen) begin
+        fail($sformatf("dm_peak_valid high with slp_ack high, word %08h", pre_peak_data));
+        peak_parked_seen = 1;
+      end
       // gain after the run
       if (final_gain_check && pre_peak_valid && pre_fe_gain !== final_gain) begin
         fail($sformatf("fe_gain %0d while the peak word waits, expected %0d after the last capture",
@@ -447,7 +466,7 @@
       end
 
       // front-end samples
-      if (pre_fe_valid) begin
+      if (pre_fe_valid && pre_fe_stream) begin
         if (gain_check) begin
           int capture;
           int offset;
@@ -484,9 +503,14 @@
     if (peak_refused) dm_peak_ready = 0;
     else dm_peak_ready = peak_backpressure ? (rand32() % 3 != 0) : 1'b1;
 
+    fe_stream = fe_enable;
     if (fe_enable) begin
       fe_valid = 1;
       {fe_q, fe_i} = fe_mem[fe_count % fe_lines][23:0];
+    end else if (fe_filler) begin
+      fe_valid = 1;
+      fe_i = 0;
+      fe_q = 0;
     end else begin
       fe_valid = 0;
     end
@@ -636,6 +660,12 @@
   logic [31:0] request_rdata = 0;
   bit          request_error = 0;
   bit          request_pending = 0;
+  int          request_length = 1;
+  bit          burst_write [0:3];
+  logic [11:0] burst_address [0:3];
+  logic [31:0] burst_wdata [0:3];
+  logic [3:0]  burst_strobe [0:3];
+  bit          burst_error [0:3];
 
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input logic [3:0] strobe, input logic [2:0] prot,
@@ -656,48 +686,68 @@
 
   task automatic apb_server();
     int waits;
+    int setup_edges;
     forever begin
       wait (request_pending);
       @(negedge clk_apb);
+      for (int entry = 0; entry < request_length; entry++) begin
+        if (entry > 0) begin
+          request_write = burst_write[entry];
+          request_address = burst_address[entry];
+          request_wdata = burst_wdata[entry];
+          request_strobe = burst_strobe[entry];
+        end
 
-      // setup phase
-      apb_hook(hook_setup);
-      hook_setup = HOOK_NONE;
-      apb_psel = 1;
-      apb_penable = 0;
-      apb_pwrite = request_write;
-      apb_paddr = request_address;
-      apb_pwdata = request_write ? request_wdata : rand32();
-      apb_pstrb = request_write ? request_strobe : 4'h0;
-      apb_pprot = request_prot;
-      @(negedge clk_apb);
-
-      // access phase
-      apb_hook(hook_access);
-      hook_access = HOOK_NONE;
-      apb_penable = 1;
-      waits = 0;
-      apb_aborted = 0;
-      forever begin
+        // setup phase
+        apb_hook(hook_setup);
+        hook_setup = HOOK_NONE;
+        apb_psel = 1;
+        apb_penable = 0;
+        apb_pwrite = request_write;
+        apb_paddr = request_address;
+        apb_pwdata = request_write ? request_wdata : rand32();
+        apb_pstrb = request_write ? request_strobe : 4'h0;
+        apb_pprot = request_prot;
         @(posedge clk_apb);
-        if (pre_pready) break;
-        if (!rst_apb_n) begin
-          // the host drops its access when the APB domain is reset
-          apb_aborted = 1;
-          break;
-        end
-        waits++;
-        if (waits > apb_timeout) begin
-          fail($sformatf("APB access to %03h never completed", request_address));
-          break;
+        setup_edges = apb_edges_out;
+        @(negedge clk_apb);
+
+        // access phase
+        apb_hook(hook_access);
+        hook_access = HOOK_NONE;
+        apb_penable = 1;
+        waits = 0;
+        apb_aborted = 0;
+        forever begin
+          @(posedge clk_apb);
+          if (pre_pready) begin
+            // An access set up in the APB reset or on the two edges after it waits to the third.
+            if (apb_edges_out == 0)
+              fail($sformatf("APB access to %03h answered during rst_apb_n", request_address));
+            else if (setup_edges <= 2 && apb_edges_out < 3)
+              fail($sformatf("APB access to %03h set up on clk_apb edge %0d after rst_apb_n answered on edge %0d",
+                             request_address, setup_edges, apb_edges_out));
+            break;
+          end
+          if (!rst_apb_n) begin
+            // the host drops its access when the APB domain is reset
+            apb_aborted = 1;
+            break;
+          end
+          waits++;
+          if (waits > apb_timeout) begin
+            fail($sformatf("APB access to %03h never completed", request_address));
+            break;
+          end
         end
+        request_rdata = pre_prdata;
+        request_error = pre_pslverr;
+        burst_error[entry] = pre_pslverr;
+        apb_waits = waits;
+        apb_done_at = $realtime;
+        @(negedge clk_apb);
       end
-      request_rdata = pre_prdata;
-      request_error = pre_pslverr;
-      apb_waits = waits;
-      apb_done_at = $realtime;
 
-      @(negedge clk_apb);
       apb_psel = 0;
       apb_penable = 0;
       apb_pwrite = 0;
@@ -705,6 +755,30 @@
     end
   endtask
 
+  // Writes back to back, each setup phase in the cycle after the previous access.
+  task automatic apb_burst(input int count, output bit errors [0:3]);
+    while (apb_locked) @(negedge clk_apb);
+    apb_locked = 1;
+    request_write = burst_write[0];
+    request_address = burst_address[0];
+    request_wdata = burst_wdata[0];
+    request_strobe = burst_strobe[0];
+    request_prot = PROT_DATA;
+    request_length = count;
+    request_pending = 1;
+    wait (!request_pending);
+    request_length = 1;
+    errors = burst_error;
+    apb_locked = 0;
+  endtask
+
+  function automatic void burst_entry(int entry, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    burst_write[entry] = 1;
+    burst_address[entry] = address;
+    burst_wdata[entry] = data;
+    burst_strobe[entry] = strobe;
+  endfunction
+
   // REGISTER OPERATIONS
   // Register checks also run in one process, for the same reason.
   localparam int OP_READ   = 0;
@@ -849,6 +923,40 @@
       HOOK_APB_RELEASE:   rst_apb_n = 1;
       default: ;
     endcase
+    if (code != HOOK_NONE) moved_edges = apb_edges;
+  endtask
+
+  // PARTNER RESET FLAGS
+  // STATUS[2] and STATUS[3] are set from the second clk_apb edge after their reset port falls to the fourth
+  // after it rises. A read returns them as they stood in the cycle before its setup edge.
+  longint moved_edges = 0;   // clk_apb edges before the last move of a reset port
+
+  // Reads STATUS with its setup phase on the given clk_apb edge after that move.
+  task automatic status_on_edge(int apb_edge, output logic [31:0] data);
+    while (apb_edges < moved_edges + apb_edge - 1) @(posedge clk_apb);
+    if (apb_edges != moved_edges + apb_edge - 1 || !clk_apb)
+      fail($sformatf("bench: STATUS read for clk_apb edge %0d after the reset moved came too late", apb_edge));
+    reg_read(ADDR_STATUS, data);
+  endtask
+
+  // Moves a reset port 1 to 19 ns after a clk_apb edge.
+  task automatic move_after_edge(int kind, bit level);
+    @(posedge clk_apb);
+    #(rrange(1.0, apb_ns / 2.0 - 1.0));
+    if (kind == 0) begin
+      if (level) rst_core_n = 1;
+      else core_reset_on();
+    end else begin
+      if (level) rst_sleep_n = 1;
+      else sleep_reset_on();
+    end
+    moved_edges = apb_edges;
+  endtask
+
+  task automatic flag_check(logic [31:0] data, int bit_index, bit expected, int apb_edge, string what);
+    if (data[bit_index] !== expected)
+      fail($sformatf("%s: STATUS %08h on clk_apb edge %0d after the reset port moved, expected bit %0d at %0b",
+                     what, data, apb_edge, bit_index, expected));
   endtask
 
   task automatic pulse_core_reset(real length);
@@ -1193,11 +1301,15 @@
   bit  run_pilots = 0;
   bit  run_fresh = 0;
   bit  force_agc = 0;         // AGC on whatever the case says
+  bit  stream_now = 0;        // case_run starts the stream at once, not at the next falling edge
+  string stream_note = "";    // where the run's first sample must be, for the result's messages
   logic [31:0] run_config = 0;
   logic [7:0]  start_threshold = 0;  // THRESHOLD that case_begin writes
   logic [7:0]  run_threshold = 0;    // THRESHOLD that the run's START word carried
 
   task automatic case_begin(string name, bit with_pilots, int gain);
+    bit errors [0:3];
+    real written_at;
     load_case(name);
     run_config = meta[2];
     run_config[31:24] = start_threshold;
@@ -1205,18 +1317,45 @@
     if (gain >= 0) run_config[14:9] = 6'(gain);
     if (force_agc) run_config[8] = 1'b1;
 
-    reg_write(ADDR_CONFIG, run_config);
+    // START right behind the CONFIG word
+    burst_entry(0, ADDR_CONFIG, run_config, 4'hF);
+    burst_entry(1, ADDR_COMMAND, 32'h1, 4'hF);
+    apb_burst(2, errors);
+    if (errors[0] || errors[1])
+      fail($sformatf("%s: CONFIG and START ended with apb_pslverr %0b and %0b", name, errors[0], errors[1]));
+    config_value = run_config & CONFIG_MASK;
+    written_at = apb_done_at;
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config & CONFIG_MASK, "CONFIG before START");
-    case_start(name, with_pilots);
+    case_started(name, with_pilots, written_at);
   endtask
 
   // Starts the loaded case with CONFIG as it stands, which run_config must hold.
   task automatic case_start(string name, bit with_pilots);
     reg_write(ADDR_COMMAND, 32'h1);
+    case_started(name, with_pilots, apb_done_at);
+  endtask
+
+  task automatic case_started(string name, bit with_pilots, real written_at);
+    start_taken(written_at, name);
     reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(12), {name, ": run busy"});
     case_run(name, with_pilots);
   endtask
 
+  // The idle core takes a START within 48 clk_apb plus 32 clk_core periods of the write, and COMMAND then
+  // reads no start pending. A read returns the bit as it stood one clk_apb period before its setup edge.
+  task automatic start_taken(real written_at, string what);
+    logic [31:0] data;
+    real bound;
+    real sampled;
+    bound = 48.0 * apb_ns + 32.0 * period_ns;
+    do begin
+      reg_read(ADDR_COMMAND, data);
+      sampled = apb_done_at - 2.0 * apb_ns - written_at;
+    end while (data[0] && sampled <= bound);
+    if (data[0])
+      fail($sformatf("%s: START still pending %0.0f ns after the write, bound %0.0f ns", what, sampled, bound));
+  endtask
+
   task automatic case_run(string name, bit with_pilots);
     run_threshold = run_config[31:24];
     fll_ki = int'(run_config[19:16]);
@@ -1238,10 +1377,11 @@
     figure_armed = 1;
     peak_base = peak_count;
     extend_deadline(real'(fe_last_index + 60000) * period_ns + 400.0 * sleep_ns);
-    @(negedge clk_core);
+    if (!stream_now) @(negedge clk_core);
     gain_check = 1;
     final_gain_check = 1;
     fe_enable = 1;
+    fe_filler = 0;
 
     run_pilots = with_pilots && meta[5] > 0;
     run_fresh = fll_t == TRIM_RESET && fll_e_prev == 0 && !fll_reload_pending;
@@ -1278,10 +1418,10 @@
     if (peak_count != peak_base + 1)
       fail($sformatf("%s: %0d peak words, expected one", case_name, peak_count - peak_base));
     else if (peak_last !== expected)
-      fail($sformatf("%s: peak %08h (m %0d c %0d b %0d E %0d tag %0d), expected %08h (m %0d c %0d b %0d E %0d tag %0d) at THRESHOLD %0d",
+      fail($sformatf("%s: peak %08h (m %0d c %0d b %0d E %0d tag %0d), expected %08h (m %0d c %0d b %0d E %0d tag %0d) at THRESHOLD %0d%s",
                      case_name, peak_last, peak_last[9:0], peak_last[20:10], peak_last[23:21], peak_last[28:24],
                      peak_last[31:29], expected, expected[9:0], expected[20:10], expected[23:21], expected[28:24],
-                     expected[31:29], run_threshold));
+                     expected[31:29], run_threshold, stream_note));
     else
       note($sformatf("%s: peak %08h cell %0d bin %0d metric %0d E %0d tag %0d", case_name, peak_last,
                      peak_last[20:10], peak_last[23:21], peak_last[9:0], peak_last[28:24], peak_last[31:29]));
@@ -1312,7 +1452,8 @@
     end
 
     reg_poll(ADDR_PEAK, 32'hFFFF_FFFF, expected, sleep_reads(12), {case_name, ": PEAK"});
-    reg_poll(ADDR_METRIC_SUM, 32'hFFFF_FFFF, meta[4] & 32'h00FF_FFFF, sleep_reads(12), {case_name, ": METRIC_SUM"});
+    reg_poll(ADDR_METRIC_SUM, 32'hFFFF_FFFF, meta[4] & 32'h00FF_FFFF, sleep_reads(12), {case_name, ": METRIC_SUM", stream_note});
+    stream_note = "";
     if (end_status_check)
       reg_poll(ADDR_STATUS, 32'h73, 32'(run_tag % 8) << 4, sleep_reads(12), {case_name, ": STATUS after the run"});
   endtask
@@ -1416,6 +1557,55 @@
     sleep_leave(base, what);
   endtask
 
+  // WAKE WITH A START PENDING
+  // A START that waited through the park is taken at the gate's first edge, so the run's first sample is the
+  // one on the port at the sixth clk_core edge after the sleep edge that takes the fall of slp_req. fe_valid
+  // is high in every cycle, with zero samples ahead of the case's stream, and the run's peak word and
+  // METRIC_SUM match the reference only if that sample is the first of the stream.
+  real wake_edge_at = 0.0;
+
+  // Moves the core clock by shift ns and keeps its edges clear of the sleep edge that takes the wake.
+  task automatic wake_phase(real shift);
+    real period;
+    real offset;
+    fe_filler = 1;
+    period = 2.0 * core_half;
+    @(posedge clk_sleep);
+    wake_edge_at = $realtime + 2.0 * sleep_half;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      @(posedge clk_core);
+      if (shift > 0.0) begin
+        core_hold = 1;
+        #(period + shift);
+        core_hold = 0;
+        @(posedge clk_core);
+      end
+      offset = (wake_edge_at - $realtime) - period * $floor((wake_edge_at - $realtime) / period);
+      if (offset > 0.5 && offset < period - 0.5) break;
+      shift = 1.5;
+    end
+  endtask
+
+  // Starts the stream on the sixth clk_core edge after the sleep edge that takes the fall of slp_req.
+  task automatic wake_stream(string name);
+    @(negedge slp_req);
+    @(posedge clk_sleep);
+    if ($realtime - wake_edge_at > 0.01 || wake_edge_at - $realtime > 0.01)
+      fail("bench: the wake came on another sleep edge than planned");
+    repeat (5) @(posedge clk_core);
+    #(1.0);
+    stream_note = ", with the run's first sample on the sixth clk_core edge after the wake";
+    stream_now = 1;
+    case_run(name, 0);
+    stream_now = 0;
+
+    // fe_gain may take the run's GAIN on the edge that takes the first sample
+    gain_check = 0;
+    @(posedge clk_core);
+    #(1.0);
+    gain_check = 1;
+  endtask
+
   // BRING-UP
   int lanes = 0;
 
@@ -1457,7 +1647,7 @@
 
     reg_read(ADDR_ID, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] != 24'h4241_03 || lanes < 4 || lanes > 7)
+    if (data[31:8] != 24'h4241_04 || lanes < 4 || lanes > 7)
       fail($sformatf("ID reads %08h", data));
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
     reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "COMMAND reset value");
@@ -1519,11 +1709,31 @@
     logic [31:0] next_config;
     logic [7:0] low;
     logic [7:0] high;
+    bit errors [0:3];
     bit error;
+    int entry;
 
     peak_backpressure = 1;
     run_case("single", 1, -1);
-    run_case("single", 0, urange(0, 63));
+
+    // START alone while parked, with CONFIG from before the park, and the core clock at a new phase
+    note("single: START pending through a park");
+    load_case("single");
+    run_config = meta[2];
+    run_config[14:9] = 6'((int'(fe_gain) + urange(1, 63)) % 64);
+    config_write(run_config);
+    sleep_enter("single: park with a START");
+    entry = int'(pre_slp_trim);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "single: START pending while parked");
+    apb_cycles(48);
+    core_cycles(32);
+    wake_phase(rrange(0.0, 2.0 * core_half));
+    fork
+      sleep_leave(entry, "single: wake with a START");
+      wake_stream("single");
+    join
+    case_end();
 
     // THRESHOLD above the metric, then on it, written during the run
     // The write also changes GAIN so that a CONFIG word surely reaches the core.
@@ -1537,9 +1747,31 @@
     next_config = run_config;
     next_config[31:24] = low;
     next_config[14:9] = 6'((int'(run_config[14:9]) + urange(1, 63)) % 64);
-    config_write(next_config);
+
+    // Two CONFIG words and a START back to back. The second word follows the first on its own, so its KI
+    // applies to the pilots once both have had time to arrive, while the run goes on.
+    next_config[19:16] = 4'd12;
+    burst_entry(0, ADDR_CONFIG, {next_config[31:20], 4'd2, next_config[15:0]}, 4'hF);
+    burst_entry(1, ADDR_CONFIG, next_config, 4'hF);
+    burst_entry(2, ADDR_COMMAND, 32'h1, 4'hF);
+    apb_burst(3, errors);
+    if (errors[0] || errors[1] || errors[2])
+      fail($sformatf("single: CONFIG, CONFIG and START during the run ended with apb_pslverr %0b, %0b and %0b",
+                     errors[0], errors[1], errors[2]));
+    config_value = next_config;
+    fll_ki = 12;
+    fll_kp = int'(next_config[23:20]);
+    // the bound on a pending START covers two CONFIG words ahead of it
+    #(48.0 * apb_ns + 32.0 * period_ns);
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, next_config, "single: CONFIG written during the run");
-    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 0, "single: START during the run", data);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "single: START during the run pending");
+    trim_watch = 1;
+    make_pilots(32, 3000);
+    pilots_start(32);
+    pilots_finish("single: pilots after the second CONFIG word");
+    trim_settle("single: trim with KI 12 during the run");
+    trim_watch = 0;
+    if (peak_count != peak_base) fail("bench: the run ended before the pilots after the second CONFIG word");
     end_status_check = 0;
     case_end();
     end_status_check = 1;
@@ -1562,7 +1794,19 @@
     apb_transfer(1, ADDR_CONFIG, {low, 24'h00_0000}, 4'b1000, 3'b000, data, error);
     if (!error) fail("single: unprivileged THRESHOLD write ended without apb_pslverr");
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "single: CONFIG after the refused THRESHOLD write");
-    case_start("threshold", 0);
+
+    // START behind two CONFIG words
+    run_config[14:9] = 6'((int'(run_config[14:9]) + urange(1, 63)) % 64);
+    burst_entry(0, ADDR_CONFIG, run_config, 4'b0010);
+    run_config[23:20] = 4'((int'(run_config[23:20]) + urange(1, 7)) % 8);
+    burst_entry(1, ADDR_CONFIG, run_config, 4'b0100);
+    burst_entry(2, ADDR_COMMAND, 32'h1, 4'hF);
+    apb_burst(3, errors);
+    if (errors[0] || errors[1] || errors[2])
+      fail($sformatf("single: CONFIG, CONFIG and START ended with apb_pslverr %0b, %0b and %0b",
+                     errors[0], errors[1], errors[2]));
+    config_value = run_config;
+    case_started("threshold", 0, apb_done_at);
     case_end();
   endtask
 
@@ -1602,6 +1846,7 @@
     // sleep reset while pilots flow
     while (pilot_index < pilot_count / 3) core_cycles(8);
     sleep_reset_on();
+    apb_cycles(2);
     reg_expect(ADDR_STATUS, 32'h8, 32'h8, "agc: STATUS during sleep reset");
     sleep_cycles(2);
     #(rrange(0.0, sleep_ns));
@@ -1729,22 +1974,28 @@
       fail($sformatf("slow_sleep: trim %05h after the temperature steps, expected %05h", pre_slp_trim, corrected));
     reg_poll(ADDR_TEMP, 32'h3FF, 32'(temperature + 5), sleep_reads(4), "slow_sleep: TEMP");
 
-    // wake: core first, then slp_ack
-    set_sleep_request(0);
-    wake_at = $realtime;
-    // the CONFIG written while parked reaches the core with the wake, ahead of the reload and any pilot
-    fll_ki = int'(run_config[19:16]);
-    fll_kp = int'(run_config[23:20]);
-    fll_t = corrected;
-    trim_allow_only(corrected);
-    pilot_forbidden = 0;
-    gain_at = -1.0;
-    ack_at = -1.0;
-    while ((gain_at < 0.0 || ack_at < 0.0) && $realtime - wake_at < 12.0 * sleep_ns) begin
-      @(posedge clk_core);
-      if (gain_at < 0.0 && int'(fe_gain) == gain) gain_at = $realtime;
-      if (ack_at < 0.0 && !slp_ack) ack_at = $realtime;
-    end
+    // wake: core first, then slp_ack, and the pending START runs from the sixth core edge
+    wake_phase(0.0);
+    fork
+      wake_stream("single");
+      begin
+        set_sleep_request(0);
+        wake_at = $realtime;
+        // the CONFIG written while parked is with the core already, ahead of the reload and any pilot
+        fll_ki = int'(run_config[19:16]);
+        fll_kp = int'(run_config[23:20]);
+        fll_t = corrected;
+        trim_allow_only(corrected);
+        pilot_forbidden = 0;
+        gain_at = -1.0;
+        ack_at = -1.0;
+        while ((gain_at < 0.0 || ack_at < 0.0) && $realtime - wake_at < 12.0 * sleep_ns) begin
+          @(posedge clk_core);
+          if (gain_at < 0.0 && int'(fe_gain) == gain) gain_at = $realtime;
+          if (ack_at < 0.0 && !slp_ack) ack_at = $realtime;
+        end
+      end
+    join
     if (gain_at < 0.0) fail("slow_sleep: pending START never ran after the wake");
     if (ack_at < 0.0) fail("slow_sleep: slp_ack never fell after the wake");
     if (gain_at >= 0.0 && ack_at >= 0.0 && ack_at < gain_at)
@@ -1755,26 +2006,98 @@
     wait_trim(corrected, 4, "slow_sleep: trim after wake");
     trim_watch = 1;
 
-    // the pending START runs
     reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "slow_sleep: run after the wake");
-    for (int capture = 0; capture < 32; capture++) gain_expected[capture] = 6'(gain);
-    fe_lines = int'(meta[0]);
-    fe_captures = case_captures;
-    fe_last_index = CAPTURE_SAMPLES - 1;
-    fe_last_edge = -1;
-    fe_count = 0;
-    gain_failed = -1;
-    figure_cycles = -1;
-    figure_armed = 1;
-    peak_base = peak_count;
-    run_pilots = 0;
-    extend_deadline(real'(CAPTURE_SAMPLES + 60000) * period_ns + 200.0 * sleep_ns);
-    @(negedge clk_core);
-    gain_check = 1;
-    fe_enable = 1;
     case_end();
     pilots_finish("slow_sleep: pilots");
     trim_settle("slow_sleep: trim after pilots");
+    reset_before_park();
+    reset_across_park();
+  endtask
+
+  // rst_core_n of three sleep periods during a run with a START pending, released release_after ns after
+  // sleep edge k-1, and slp_req taken at edge k. The core comes back with run still high and takes the resent
+  // START, so it must finish that run and hand off its peak word before slp_ack rises. fe_valid stays high
+  // with zero samples, so that a run goes on wherever it starts.
+  task automatic reset_before_park();
+    logic [31:0] data;
+    real release_after;
+    real take_at;
+    int ack_edge;
+    int entry;
+    int count;
+
+    release_after = rrange(1000.0, 28000.0);
+    note($sformatf("slow_sleep: rst_core_n ending %0.0f ns after the sleep edge before the one that takes slp_req",
+                   release_after));
+    case_begin("single", 0, -1);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "slow_sleep: START pending behind the run");
+    core_cycles(urange(100, 2000));
+    @(posedge clk_sleep);
+    #(release_after - 0.003);
+    core_reset_on();
+    case_abort();
+    fe_filler = 1;
+    run_tag = 0;
+    fork
+      begin
+        #(core_reset_min());
+        rst_core_n = 1;
+      end
+      begin
+        sleep_cycles(3);
+        set_sleep_request(1);
+        @(posedge clk_sleep);
+        take_at = $realtime;
+      end
+    join
+
+    // slp_ack once the core is parked, with the resent run's peak word taken or the START still pending
+    peak_base = peak_count;
+    wait_ack(1, 40, "slow_sleep: park after the core reset");
+    ack_edge = $rtoi(($realtime - take_at) / sleep_ns + 0.5) - 1;
+    pilot_forbidden = 1;
+    reg_read(ADDR_COMMAND, data);
+    if (data[0]) begin
+      note("slow_sleep: the resent START waits through the park");
+      if (peak_count != peak_base) fail("slow_sleep: a peak word came with the START still pending");
+    end else if (peak_count != peak_base + 1) begin
+      fail($sformatf("slow_sleep: slp_ack rose on sleep edge k+%0d after %0d peak words since the core reset, expected the resent run's",
+                     ack_edge, peak_count - peak_base));
+    end else begin
+      run_tag++;
+    end
+    entry = int'(pre_slp_trim);
+    sleep_leave(entry, "slow_sleep: wake after the core reset");
+    if (data[0]) begin
+      count = 0;
+      while (peak_count == peak_base && count < 4 * CAPTURE_SAMPLES) begin
+        core_cycles(16);
+        count += 16;
+      end
+      if (peak_count != peak_base + 1) fail("slow_sleep: the START pending through the park gave no peak word");
+      run_tag++;
+    end
+    fe_filler = 0;
+  endtask
+
+  // rst_core_n from before the sleep edge that takes slp_req to after it. The core comes back with run low and
+  // stays parked, and that park must still give slp_ack.
+  task automatic reset_across_park();
+    int entry;
+
+    note("slow_sleep: rst_core_n across the sleep edge that takes slp_req");
+    @(posedge clk_sleep);
+    #(rrange(0.0, sleep_ns));
+    core_reset_on();
+    set_sleep_request(1);
+    #(core_reset_min());
+    rst_core_n = 1;
+    run_tag = 0;
+    wait_ack(1, 8, "slow_sleep: park of a core that left its reset with run low");
+    pilot_forbidden = 1;
+    entry = int'(pre_slp_trim);
+    sleep_leave(entry, "slow_sleep: wake after the park across rst_core_n");
   endtask
 
   task automatic test_resets();
@@ -2531,6 +2854,7 @@
       trim_probe(3, "stopped_partner: CONFIG resent to the core");
     end
     run_case("single", 0, urange(0, 63));
+    stale_echo();
 
     // rst_sleep_n while clk_apb is stopped: TRIM snapshot must follow
     for (int round = 0; round < 2; round++) begin
@@ -2590,6 +2914,76 @@
     trim_probe(3, "stopped_partner: pilots after the stopped sleep resets");
   endtask
 
+  // Two core resets during a run, with clk_core and clk_apb locked at 3:1. clk_apb stops, held high, with the
+  // status link's rise from the first reset in the first stage of its synchronizer only, and the second reset
+  // comes and goes while it is stopped. The APB end must not answer the new link with the echo of the old one,
+  // so STATUS, PEAK and METRIC_SUM show the core's reset state within the snapshot lag once clk_apb runs.
+  task automatic stale_echo();
+    localparam real CORE_NS = 13.334;
+    localparam real APB_NS = 40.002;
+    logic [31:0] status;
+    logic [31:0] peak;
+    logic [31:0] sum;
+    real restart_at;
+    real deadline;
+    real sampled;
+    bit settled;
+
+    note("stopped_partner: rst_core_n twice, the second with clk_apb stopped on the status link's rise");
+    core_half = CORE_NS / 2.0;
+    apb_half = APB_NS / 2.0;
+    load_case("single");
+    run_config = meta[2];
+    reg_write(ADDR_CONFIG, run_config);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(6), "stopped_partner: run busy before the resets");
+    reg_read(ADDR_PEAK, peak);
+    if (peak == 0) fail("bench: PEAK reads 0 before the resets, so a stale value would not show");
+
+    // first reset, and clk_apb stopped on its first edge after the eighth core edge of the release
+    core_reset_on();
+    #(core_reset_min());
+    @(posedge clk_core);
+    #(1.0);
+    rst_core_n = 1;
+    repeat (8) @(posedge clk_core);
+    @(posedge clk_apb);
+    #(1.0);
+    apb_hold_high = 1;
+
+    // second reset, and clk_apb again about 60 ns after its release
+    core_reset_on();
+    #(core_reset_min());
+    @(posedge clk_core);
+    #(1.0);
+    rst_core_n = 1;
+    #(rrange(59.0, 61.0));
+    apb_hold_high = 0;
+    restart_at = $realtime;
+    run_tag = 0;
+
+    deadline = 24.0 * APB_NS + 16.0 * CORE_NS;
+    settled = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      sampled = apb_done_at - 2.0 * APB_NS - restart_at;
+      reg_read(ADDR_PEAK, peak);
+      reg_read(ADDR_METRIC_SUM, sum);
+      settled = (status & STATUS_CORE) == 0 && peak == 0 && sum == 0;
+    end while (!settled && sampled <= deadline);
+    if (!settled)
+      fail($sformatf("stopped_partner: STATUS %08h, PEAK %08h, METRIC_SUM %08h %0.0f ns after clk_apb ran again, expected the core's reset state by %0.0f ns",
+                     status, peak, sum, sampled, deadline));
+
+    core_half = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
+    apb_half = apb_ns / 2.0;
+    fll_ki = int'(run_config[19:16]);
+    fll_kp = int'(run_config[23:20]);
+    wait_domains("stopped_partner: after the resets with clk_apb stopped");
+    apb_cycles(24);
+    trim_probe(2, "stopped_partner: pilots after the resets with clk_apb stopped");
+  endtask
+
   // After rst_sleep_n with the core clock stopped throughout, dm_pilot_ready must be free and TRIM valid
   // with the FLL's T, 40 sleep periods after the clock runs again at the latest. A waiting FLL may have
   // taken the answer sent before the reset, or its own T after rst_core_n.
@@ -2702,6 +3096,53 @@
     end
   endtask
 
+  // Accesses set up on the first and second clk_apb edges after rst_apb_n rises wait. The third edge takes
+  // them as any other, so the answer comes on the third or the fourth.
+  task automatic early_accesses();
+    localparam logic [31:0] EARLY_CONFIG = 32'h0397_19A0;
+    logic [31:0] data;
+    logic [31:0] status;
+    bit error;
+
+    note("apb_reset: accesses on the first edges after rst_apb_n");
+    reg_read(ADDR_STATUS, status);
+
+    // CONFIG write set up on the first edge
+    apb_reset_on();
+    #(core_reset_min());
+    @(posedge clk_apb);
+    fork
+      apb_transfer(1, ADDR_CONFIG, EARLY_CONFIG, 4'hF, PROT_DATA, data, error);
+      begin
+        #(rrange(1.0, apb_ns / 2.0 - 1.0));
+        rst_apb_n = 1;
+      end
+    join
+    if (error) fail("apb_reset: CONFIG write set up on the first edge after rst_apb_n ended with apb_pslverr");
+    if (apb_waits + 2 > 4)
+      fail($sformatf("apb_reset: CONFIG write set up on the first edge after rst_apb_n answered on edge %0d, expected 3 or 4",
+                     apb_waits + 2));
+    config_value = EARLY_CONFIG & CONFIG_MASK;
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, config_value, "apb_reset: CONFIG after a write set up on the first edge");
+
+    // read of an unmapped address set up on the second edge
+    apb_reset_on();
+    #(core_reset_min());
+    @(posedge clk_apb);
+    #(rrange(1.0, apb_ns / 2.0 - 1.0));
+    rst_apb_n = 1;
+    @(posedge clk_apb);
+    expect_access(0, 12'h024, 0, PROT_DATA, 1, "apb_reset: read of 0x024 set up on the second edge after rst_apb_n", data);
+    if (apb_waits + 3 > 4)
+      fail($sformatf("apb_reset: read of 0x024 set up on the second edge after rst_apb_n answered on edge %0d, expected 3 or 4",
+                     apb_waits + 3));
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "apb_reset: CONFIG after the second rst_apb_n");
+    fll_ki = 4;
+    fll_kp = 2;
+    snapshot_expect(0, run_tag, int'(status[11:7]));
+    snapshot_watch(SNAP_STATUS, SNAP_TEMP, 0.0, 0, "apb_reset: snapshots after an early access");
+  endtask
+
   task automatic test_apb_reset();
     logic [31:0] data;
     logic [31:0] previous;
@@ -2815,6 +3256,7 @@
     fll_kp = 2;
     snapshot_expect(0, run_tag, int'(data[11:7]));
     snapshot_watch(SNAP_STATUS, SNAP_TEMP, 0.0, 1, "apb_reset: snapshots after rst_apb_n after a run");
+    early_accesses();
     threshold_start_resets();
 
     // core reset: first cycle, during, first cycle after
@@ -2825,43 +3267,54 @@
     run_config[23:20] = 4'd2;
     config_write(run_config);
     hook_access = HOOK_CORE_ASSERT;
-    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "START in the first cycle of rst_core_n", data);
+    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 0, "START in the first cycle of rst_core_n", data);
     hook_access = HOOK_NONE;
+    status_on_edge(3, data);
+    flag_check(data, 2, 1, 3, "apb_reset: rst_core_n");
+    flag_check(data, 0, 1, 3, "apb_reset: START in the first cycle of rst_core_n pending");
     expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "START during rst_core_n", data);
     expect_access(1, ADDR_CONFIG, run_config, PROT_DATA, 0, "CONFIG write during rst_core_n", data);
     expect_access(0, ADDR_TRIM, 0, PROT_DATA, 0, "TRIM read during rst_core_n", data);
     expect_access(0, ADDR_PEAK, 0, PROT_DATA, 0, "PEAK read during rst_core_n", data);
-    reg_poll(ADDR_STATUS, 32'h5, 32'h4, 10, "STATUS during rst_core_n");
+    reg_expect(ADDR_STATUS, 32'h5, 32'h5, "STATUS during rst_core_n");
     #(core_reset_min());
     hook_access = HOOK_CORE_RELEASE;
-    apb_transfer(1, ADDR_COMMAND, 32'h1, 4'hF, PROT_DATA, data, error);
+    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "START in the first cycle after rst_core_n", data);
+    status_on_edge(4, data);
+    flag_check(data, 2, 1, 4, "apb_reset: release of rst_core_n");
     run_tag = 0;
     fll_ki = 4;
     fll_kp = 2;
-    if (error) begin
-      note("apb_reset: START in the first cycle after rst_core_n refused");
-      sleep_cycles(6);
-      reg_expect(ADDR_STATUS, 32'h7, 32'h0, "refused START has no effect");
-      run_case("single", 0, -1);
-    end else begin
-      note("apb_reset: START in the first cycle after rst_core_n taken");
-      reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "accepted START runs");
-      fe_lines = int'(meta[0]);
-      fe_captures = case_captures;
-      fe_last_index = CAPTURE_SAMPLES - 1;
-      for (int capture = 0; capture < 32; capture++) gain_expected[capture] = meta[7][5:0];
-      fe_count = 0;
-      fe_last_edge = -1;
-      gain_failed = -1;
-      figure_cycles = -1;
-      figure_armed = 1;
-      peak_base = peak_count;
-      run_pilots = 0;
-      @(negedge clk_core);
-      gain_check = 1;
-      fe_enable = 1;
-      case_end();
-    end
+
+    // the START from the first cycle of the reset is sent again and runs
+    reg_poll(ADDR_STATUS, 32'h7, 32'h2, sleep_reads(6), "START pending across rst_core_n runs");
+    fe_lines = int'(meta[0]);
+    fe_captures = case_captures;
+    fe_last_index = CAPTURE_SAMPLES - 1;
+    for (int capture = 0; capture < 32; capture++) gain_expected[capture] = meta[7][5:0];
+    fe_count = 0;
+    fe_last_edge = -1;
+    gain_failed = -1;
+    figure_cycles = -1;
+    figure_armed = 1;
+    peak_base = peak_count;
+    run_pilots = 0;
+    @(negedge clk_core);
+    gain_check = 1;
+    fe_enable = 1;
+    case_end();
+
+    // STATUS[2] still clear on the second edge after the fall, and clear again on the fifth after the rise
+    move_after_edge(0, 0);
+    status_on_edge(2, data);
+    flag_check(data, 2, 0, 2, "apb_reset: rst_core_n");
+    #(core_reset_min());
+    move_after_edge(0, 1);
+    status_on_edge(5, data);
+    flag_check(data, 2, 0, 5, "apb_reset: release of rst_core_n");
+    run_tag = 0;
+    wait_domains("apb_reset: after the second rst_core_n");
+    sleep_cycles(8);
     fll_e_prev = 0;
     fll_reload_pending = 0;
     fll_t = int'(pre_slp_trim);
@@ -2873,19 +3326,29 @@
     note("apb_reset: accesses into rst_sleep_n");
     code = probe_code();
     hook_access = HOOK_SLEEP_ASSERT;
-    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 1, "TRIM read in the first cycle of rst_sleep_n", data);
+    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 0, "TRIM read in the first cycle of rst_sleep_n", data);
+    status_on_edge(3, data);
+    flag_check(data, 3, 1, 3, "apb_reset: rst_sleep_n");
+    move_after_edge(1, 1);
+    status_on_edge(5, data);
+    flag_check(data, 3, 0, 5, "apb_reset: release of rst_sleep_n");
+    wait_domains("apb_reset: sleep out of reset");
+    wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
+    hook_access = HOOK_SLEEP_ASSERT;
+    expect_access(0, ADDR_TEMP, 0, PROT_DATA, 0, "TEMP read in the first cycle of rst_sleep_n", data);
     apb_cycles(3);
     rst_sleep_n = 1;
     wait_domains("apb_reset: sleep out of reset");
     wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
-    hook_access = HOOK_SLEEP_ASSERT;
-    expect_access(0, ADDR_TEMP, 0, PROT_DATA, 1, "TEMP read in the first cycle of rst_sleep_n", data);
+    move_after_edge(1, 0);
+    status_on_edge(2, data);
+    flag_check(data, 3, 0, 2, "apb_reset: rst_sleep_n");
     apb_cycles(3);
     rst_sleep_n = 1;
     wait_domains("apb_reset: sleep out of reset");
     wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
     hook_access = HOOK_SLEEP_ASSERT;
-    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd91, PROT_DATA, 1,
+    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd91, PROT_DATA, 0,
                   "SLOPE write in the first cycle of rst_sleep_n", data);
     expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd92, PROT_DATA, 1, "SLOPE write during rst_sleep_n", data);
     expect_access(0, ADDR_TRIM, 0, PROT_DATA, 1, "TRIM read during rst_sleep_n", data);
@@ -2897,18 +3360,21 @@
     expect_access(0, ADDR_PEAK, 0, PROT_DATA, 0, "PEAK read during rst_sleep_n", data);
     #(sleep_reset_min());
 
-    // the answer in the first cycle after is free, its effect is not
+    // The write in the first cycle after fails. The one in the first cycle of the reset may have been lost
+    // with the table or written into it after the reset.
     hook_access = HOOK_SLEEP_RELEASE;
-    apb_transfer(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd93, 4'hF, PROT_DATA, data, error);
-    slope_model[code >> 6] = error ? 0 : 93;
-    slope_last = (32'(code >> 6) << 16) | 32'(slope_model[code >> 6]);
-    slope_unsettled = !error;
-    note($sformatf("apb_reset: SLOPE write in the first cycle after rst_sleep_n %s", error ? "refused" : "taken"));
+    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd93, PROT_DATA, 1,
+                  "SLOPE write in the first cycle after rst_sleep_n", data);
+    status_on_edge(4, data);
+    flag_check(data, 3, 1, 4, "apb_reset: release of rst_sleep_n");
     wait_domains("apb_reset: sleep out of reset");
     wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
+    slope_unsettled = 0;
     slope_probe(code, change, "apb_reset: slope after rst_sleep_n");
-    if (change != slope_model[code >> 6])
-      fail($sformatf("apb_reset: SLOPE step %0d, expected %0d", change, slope_model[code >> 6]));
+    if (change != 0 && change != 91)
+      fail($sformatf("apb_reset: SLOPE step %0d after rst_sleep_n, expected 0 or 91", change));
+    slope_model[code >> 6] = change;
+    slope_last = (32'(code >> 6) << 16) | 32'(change);
 
     // a held SLOPE write ends with an error at rst_sleep_n
     note("apb_reset: held SLOPE write into rst_sleep_n");
@@ -2920,7 +3386,7 @@
         apb_transfer(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd77, 4'hF, PROT_DATA, unused, held_error);
         if (!held_error) fail("held SLOPE write ended without apb_pslverr at rst_sleep_n");
         if (apb_waits < 2) fail("second SLOPE write was not held");
-        if (apb_done_at - held_reset_at > 2.0 * apb_ns + 0.01)
+        if (apb_done_at - held_reset_at > 4.0 * apb_ns + 0.01)
           fail($sformatf("held SLOPE write ended %0.1f ns after rst_sleep_n", apb_done_at - held_reset_at));
       end
       begin
@@ -2942,7 +3408,8 @@
 
     // test mode
     // Every domain runs on clk_scan and the reset ports bypass their
-    // synchronizers. The access right after a port moves must see it.
+    // synchronizers. The partner flags keep their second synchronizer, so
+    // an access sees a partner's port from the second edge after it moves.
     note("apb_reset: test mode");
     scan_on = 0;
     #(scan_ns + 1.0);
@@ -2965,6 +3432,7 @@
     if (data[3:2] != 2'b10) fail($sformatf("test mode: STATUS %08h during rst_sleep_n", data));
     @(negedge clk_apb);
     rst_sleep_n = 1;
+    apb_cycles(2);
     expect_access(0, ADDR_TRIM, 0, PROT_DATA, 0, "test mode: TRIM read after rst_sleep_n", data);
     expect_access(0, ADDR_TEMP, 0, PROT_DATA, 0, "test mode: TEMP read after rst_sleep_n", data);
     expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "test mode: STATUS read after rst_sleep_n", data);
@@ -2979,6 +3447,7 @@
     if (data[3:2] != 2'b01) fail($sformatf("test mode: STATUS %08h during rst_core_n", data));
     @(negedge clk_apb);
     rst_core_n = 1;
+    apb_cycles(2);
     expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "test mode: STATUS read after rst_core_n", data);
     if (data[3:2] != 2'b00) fail($sformatf("test mode: STATUS %08h after rst_core_n", data));
     apb_cycles(40);
--- a/tests/xfer/xfer_tb.sv
+++ b/tests/xfer/xfer_tb.sv
@@ -21,7 +21,16 @@
 
   acq_xfer_tx #(.WIDTH(W)) u_tx (.clk(clk_a), .rst_n(rst_a_n), .send(send), .word(word), .done(done),
     .data_o(data), .req_o(req), .link_o(link), .ack_i(ack), .arm_i(arm), .echo_i(echo));
-  acq_xfer_rx #(.WIDTH(W)) u_rx (.clk(clk_b), .rst_n(rst_b_n), .req_i(req), .link_i(link), .data_i(data),
+  // The sender's reset flag on the receiver's clock, as each receiver whose clock can stop has it.
+  logic sender_up;
+  acq_rst_sync u_sender_flag (.clk(clk_b), .rst_n(rst_a_raw), .test_mode(1'b0), .rst_n_out(sender_up));
+
+  // A receiver without the flag's input is built with NO_SENDER_FLAG.
+  acq_xfer_rx #(.WIDTH(W)) u_rx (.clk(clk_b), .rst_n(rst_b_n),
+`ifndef NO_SENDER_FLAG
+    .sender_up(sender_up),
+`endif
+    .req_i(req), .link_i(link), .data_i(data),
     .ack_o(ack), .arm_o(arm), .echo_o(echo), .accept(accept), .valid(valid), .word(rword));
 
   // OWNER: item advances only on done; stamp is unique per sender cycle
@@ -190,6 +199,27 @@
     end
     $display("stale cases done: takes %0d dones %0d stale takes %0d", takes, dones, stale);
 
+    // stale echo: receiver clock stopped with the link's rise in its first synchronizer stage only, then the
+    // sender reset, and the receiver clock running again a few sender cycles after that reset ends, at 3:1
+    // and at ratios 2% either side
+    for (int k = 0; k < 30; k++) begin
+      pa = 13.334;
+      pb = 3.0 * pa * (k % 3 == 0 ? 1.0 : (k % 3 == 1 ? 1.02 : 0.98));
+      want = 1;
+      want_accept = 1;
+      reset_a(minlen() + $urandom_range(0, 100));
+      @(posedge link);
+      @(posedge clk_b);
+      #(0.1);
+      run_b = 0;
+      #($urandom_range(0, 40));
+      reset_a(minlen() + $urandom_range(0, 100));
+      #(pa * (2.0 + $urandom_range(0, 40) / 10.0));
+      run_b = 1;
+      expect_progress(3, "stale echo case");
+    end
+    $display("stale echo cases done: takes %0d dones %0d", takes, dones);
+
     // receiver reset with the sender's word in flight
     for (int k = 0; k < 20; k++) begin
       pa = 2.0 + $urandom_range(0, 600) / 10.0;
