The release 1.6 bench reads ID version 6, and its run reset_min goes on to the cases of sleep_resets: rst_core_n across a short rst_sleep_n in a park with slp_req high and a START pending, swept over the end of rst_core_n, with the wake after it, and resets around a park with clk_core running or stopped, a run in progress or a peak word refused, each checking that no run starts while slp_req is high and when slp_ack rises.
diff -ruN a/tb/barrow_acq_tb.sv b/tb/barrow_acq_tb.sv
--- a/tb/barrow_acq_tb.sv	2026-12-26 00:45:31.510685496 +0000
+++ b/tb/barrow_acq_tb.sv	2026-12-26 01:01:15.125209442 +0000
@@ -1680,8 +1680,8 @@
 
     reg_read(ADDR_ID, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] != 24'h4241_05 || lanes < 4 || lanes > 7)
-      fail($sformatf("ID reads %08h, expected version 5", data));
+    if (data[31:8] != 24'h4241_06 || lanes < 4 || lanes > 7)
+      fail($sformatf("ID reads %08h, expected version 6", data));
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
     reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "COMMAND reset value");
     reg_expect(ADDR_STATUS, 32'h0000_0FFF, 32'h0, "STATUS after bring-up");
@@ -3293,7 +3293,7 @@
   function automatic logic [5:0] other_gain(logic [5:0] gain);
     logic [5:0] value;
     value = 6'((int'(gain) + urange(1, 62)) % 64);
-    if (value == 6'd40) value = 6'((int'(gain) + 63) % 64);
+    if (value == 6'd40) value = gain == 6'd41 ? 6'd42 : 6'((int'(gain) + 63) % 64);
     return value;
   endfunction
 
@@ -4022,9 +4022,466 @@
     reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, 40, "test mode: TRIM after rst_apb_n");
   endtask
 
+  // RESETS AROUND A PARK
+  // Every START in these cases carries a GAIN other than fe_gain's value at the time and other than 40, so a
+  // change of fe_gain marks the start of a run. slp_ack must not rise from there until the run's peak word is
+  // taken or rst_core_n cuts the run off. It may still be high from the park when a woken run starts.
+  bit         park_watch = 0;
+  bit         park_hold = 0;       // no run may start
+  bit         park_live = 0;       // a run has started and not ended
+  bit         park_ack_before = 0; // slp_ack at the previous core edge
+  logic [5:0] park_gain = 0;       // fe_gain while no run is in progress
+  real        park_started_at = 0.0;
+  bit         park_run_failed = 0;
+  bit         park_ack_failed = 0;
+  string      park_what = "";
+  real        park_cause_at = -1.0; // event from which the gate may close, below 0 until it comes
+  bit         park_cause_peak = 0;  // the next peak hand-off is that event
+
+  always @(posedge clk_core) begin
+    if (park_watch && checks_on && !finishing) begin
+      if (!park_live && pre_fe_gain !== park_gain) begin
+        park_live = 1;
+        park_started_at = $realtime;
+        if (park_hold && !park_run_failed) begin
+          fail($sformatf("%s: fe_gain took %0d with slp_req high, so a run started", park_what, pre_fe_gain));
+          park_run_failed = 1;
+        end
+      end
+      if (park_live && pre_core_slp_ack && !park_ack_before && !park_ack_failed) begin
+        fail($sformatf("%s: slp_ack rose during the run that started at %0.0f ns", park_what, park_started_at));
+        park_ack_failed = 1;
+      end
+      if (pre_peak_valid && pre_peak_ready) begin
+        park_live = 0;
+        park_gain = pre_fe_gain;
+        if (park_cause_peak) begin
+          park_cause_at = $realtime;
+          park_cause_peak = 0;
+        end
+      end
+      park_ack_before = pre_core_slp_ack;
+    end
+  end
+
+  function automatic void park_case(string what, bit hold);
+    park_what = what;
+    park_hold = hold;
+    park_run_failed = 0;
+    park_ack_failed = 0;
+  endfunction
+
+  // rst_core_n sets fe_gain to its reset value and cuts off any run.
+  function automatic void park_core_reset();
+    core_reset_on();
+    park_live = 0;
+    park_gain = 6'd40;
+    fe_enable = 0;
+    gain_check = 0;
+    final_gain_check = 0;
+    figure_armed = 0;
+    run_tag = 0;
+  endfunction
+
+  // A parked block keeps slp_ack high, and a pending START stays pending.
+  task automatic parked_check(int edges, bit pending, string what);
+    bit failed;
+    failed = 0;
+    for (int count = 0; count < edges; count++) begin
+      @(posedge clk_sleep);
+      if (!pre_slp_ack && !failed) begin
+        fail($sformatf("%s: slp_ack fell with slp_req high", what));
+        failed = 1;
+      end
+    end
+    reg_expect(ADDR_COMMAND, 32'h1, 32'(pending), {what, ": COMMAND"});
+  endtask
+
+  // A START behind the run in progress, with a GAIN of its own.
+  task automatic start_behind(string what);
+    run_config[14:9] = other_gain(run_config[14:9]);
+    reg_write(ADDR_CONFIG, run_config);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, {what, ": START pending behind the run"});
+  endtask
+
+  // Wakes the block. A pending START then starts a run, which waits at its first sample.
+  task automatic park_wake(bit pending, string what);
+    park_case(what, 0);
+    sleep_leave(TRIM_RESET, what);
+    if (pending) begin
+      reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), {what, ": run busy"});
+      reg_poll(ADDR_COMMAND, 32'h1, 32'h0, sleep_reads(6), {what, ": COMMAND after the START was taken"});
+    end else begin
+      reg_poll(ADDR_STATUS, 32'h3, 32'h0, sleep_reads(6), {what, ": idle"});
+    end
+  endtask
+
+  // Wakes the block with the case "single" streamed from the sixth clk_core edge, so that the result of the
+  // pending START's run shows that it started once and on time.
+  task automatic park_wake_stream(string what);
+    park_case(what, 0);
+    wake_phase(0.0);
+    fork
+      wake_stream("single");
+      sleep_leave(TRIM_RESET, what);
+    join
+    reg_poll(ADDR_COMMAND, 32'h1, 32'h0, sleep_reads(6), {what, ": COMMAND after the START was taken"});
+  endtask
+
+  // slp_ack while the unit waits for a park with slp_req high. The gate is shown closed no earlier than the
+  // cause (the end of rst_core_n, or the hand-off that ends the run). The unit can first sample it at the
+  // next clk_sleep edge, and slp_ack can rise one edge after that at the earliest, even behind a one-stage
+  // synchronizer. Edges are counted from the call.
+  task automatic ack_after_close(int limit, string cause, string from, string what);
+    int close_edge;
+    close_edge = 0;
+    for (int sleep_edge = 1; sleep_edge <= 200; sleep_edge++) begin
+      @(posedge clk_sleep);
+      if (close_edge == 0 && park_cause_at >= 0.0 && $realtime > park_cause_at) close_edge = sleep_edge;
+      if (pre_slp_ack) begin
+        if (close_edge == 0 || close_edge == sleep_edge)
+          fail($sformatf("%s: slp_ack rose at clk_sleep edge %0d after %s, ahead of %s", what, sleep_edge - 1,
+                         from, cause));
+        else if (close_edge == sleep_edge - 1)
+          fail($sformatf("%s: slp_ack rose at clk_sleep edge %0d after %s, the first edge after %s", what,
+                         sleep_edge - 1, from, cause));
+        return;
+      end
+      if (close_edge > 0 && sleep_edge >= close_edge + limit) begin
+        fail($sformatf("%s: slp_ack still low %0d clk_sleep edges after %s", what, limit, cause));
+        return;
+      end
+    end
+    fail($sformatf("%s: no %s within 200 clk_sleep edges of %s", what, cause, from));
+  endtask
+
+  // rst_core_n falls with the block parked, slp_req high and a START pending, and rst_sleep_n of minimum
+  // length falls with it or after it. rst_core_n ends between clk_sleep edges planned_edge and
+  // planned_edge + 1 after rst_sleep_n rises, or at its minimum length when both fall together. slp_ack must
+  // rise exactly at edge 5, or at the third edge after rst_core_n ends if that is later, and the core must
+  // not start the run.
+  // rst_core_n ends 0.1 to 0.8 sleep periods after an edge. The controller needs a few clk_core edges to
+  // leave its reset and show the gate, and the rule of the third edge leaves no room for them.
+  task automatic parked_resets(int planned_edge, bit together, output int expected_edge, input string what);
+    logic [31:0] data;
+    real period;
+    real start_at;
+    real core_at;
+    real sleep_at;
+    real release_at;
+    int  release_edge;
+    bit  ack_after [12];  // slp_ack after each clk_sleep edge, 0 to 11
+
+    park_case(what, 1);
+    if (!slp_ack) note({what, ": the block is not parked before the resets"});
+    period = 2.0 * sleep_half;
+    @(posedge clk_sleep);
+    start_at = $realtime;
+
+    // edge 1 after rst_sleep_n rises is 5 periods after start_at
+    sleep_at = start_at + (4.0 + rrange(0.1, 0.3)) * period;
+    if (together) begin
+      core_at = sleep_at;
+      release_at = core_at + core_reset_min();
+    end else begin
+      release_at = start_at + (4.0 + real'(planned_edge) + rrange(0.1, 0.8)) * period;
+      core_at = sleep_at - rrange(0.0, 0.25) * period;
+      if (core_at > release_at - core_reset_min())
+        core_at = release_at - core_reset_min() - rrange(0.0, 0.3) * period;
+    end
+
+    release_edge = 0;
+    fork
+      begin
+        #(core_at - $realtime);
+        park_core_reset();
+        #(release_at - $realtime);
+        rst_core_n = 1;
+      end
+      begin
+        #(sleep_at - $realtime);
+        pulse_sleep_reset(sleep_reset_min());
+        for (int sleep_edge = 1; sleep_edge <= 12; sleep_edge++) begin
+          @(posedge clk_sleep);
+          if (!rst_core_n) release_edge = sleep_edge;
+          ack_after[sleep_edge - 1] = pre_slp_ack;
+        end
+      end
+    join
+
+    expected_edge = release_edge + 3 > 5 ? release_edge + 3 : 5;
+    note($sformatf("%s: rst_core_n %0.0f ns long, ended %0.0f ns after rst_sleep_n, after clk_sleep edge %0d",
+                   what, release_at - core_at, release_at - sleep_at - sleep_reset_min(), release_edge));
+    for (int sleep_edge = 0; sleep_edge < 12; sleep_edge++) begin
+      if (ack_after[sleep_edge] !== (sleep_edge >= expected_edge)) begin
+        fail({$sformatf("%s: slp_ack %0b after clk_sleep edge %0d after rst_sleep_n, expected to rise at edge %0d, ",
+                        what, ack_after[sleep_edge], sleep_edge, expected_edge),
+              $sformatf("with rst_core_n ended after edge %0d", release_edge)});
+        break;
+      end
+    end
+
+    reg_read(ADDR_COMMAND, data);
+    if (!data[0]) begin
+      fail($sformatf("%s: COMMAND reads %08h, the START is no longer pending", what, data));
+      // write it again, so that the next point starts from the same state
+      reg_write(ADDR_COMMAND, 32'h1);
+    end
+    reg_expect(ADDR_STATUS, 32'hE, 32'h0, {what, ": STATUS, no run and no partner in reset"});
+  endtask
+
+  task automatic test_sleep_resets();
+    int  points [7] = '{3, 1, 4, 2, 5, 1, 3};
+    int  expected_edge;
+    int  early;
+    int  late;
+    int  pause_at;
+    bit  failed;
+    string what;
+
+    // PARK WITH A START
+    load_case("single");
+    run_config = meta[2];
+    run_config[14:9] = other_gain(fe_gain);
+    park_gain = fe_gain;
+    park_watch = 1;
+    park_case("sleep_resets: park", 1);
+    sleep_enter("sleep_resets");
+    reg_write(ADDR_CONFIG, run_config);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "sleep_resets: START pending in the park");
+
+    // BOTH RESETS IN THE PARK
+    // The points alternate between a park at edge 5 and a later one. Point 0 has both resets fall together
+    // and rst_core_n at its minimum length.
+    early = 0;
+    late = 0;
+    foreach (points[index]) begin
+      what = $sformatf("sleep_resets: resets in the park, point %0d", index);
+      parked_resets(points[index], index == 0, expected_edge, what);
+      if (expected_edge == 5) early++;
+      else late++;
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("bench: %0d parks at clk_sleep edge 5 after rst_sleep_n and %0d later", early, late));
+
+    park_wake_stream("sleep_resets: wake after the resets");
+    case_end();
+
+    // CORE CLOCK STOPPED, slp_req AND rst_core_n
+    // With clk_core stopped at the port the controller can neither take the fall of run nor leave its reset,
+    // so slp_ack must stay low. The clock then gives three edges and stops again. The controller's copy of
+    // run is low after the second, but the run echo is the copy two edges late and still high.
+    what = "sleep_resets: slp_req and rst_core_n with clk_core stopped";
+    park_case(what, 1);
+    @(negedge clk_core);
+    core_hold = 1;
+    set_sleep_request(1);
+    failed = 0;
+    fork
+      begin
+        sleep_cycles(urange(1, 2));
+        #(rrange(0.0, sleep_ns));
+        park_core_reset();
+        #(core_reset_min());
+        rst_core_n = 1;
+      end
+      for (int count = 0; count < 10; count++) begin
+        @(posedge clk_sleep);
+        if (pre_slp_ack && !failed) begin
+          fail({what, ": slp_ack rose while clk_core was stopped"});
+          failed = 1;
+        end
+      end
+    join
+
+    core_hold = 0;
+    repeat (3) @(posedge clk_core);
+    core_hold = 1;
+    for (int count = 0; count < 6; count++) begin
+      @(posedge clk_sleep);
+      if (pre_slp_ack && !failed) begin
+        fail({what, ": slp_ack rose with clk_core stopped after three edges, with the run echo still high"});
+        failed = 1;
+      end
+    end
+    core_hold = 0;
+    wait_ack(1, 12, {what, ": park once clk_core runs"});
+    parked_check(6, 0, what);
+    park_wake(0, {what, ": wake"});
+
+    // CORE CLOCK STOPPED, slp_req, rst_sleep_n AND rst_core_n
+    // The START is written while clk_core is stopped, so the idle core cannot take it. The controller cannot
+    // leave rst_core_n while its clock is stopped, so the gate is not shown closed and slp_ack must stay low.
+    // The rebuilt unit keeps run low and parks the core once the clock runs.
+    what = "sleep_resets: rst_sleep_n and rst_core_n with clk_core stopped and slp_req high";
+    park_case(what, 1);
+    @(negedge clk_core);
+    core_hold = 1;
+    run_config[14:9] = other_gain(fe_gain);
+    reg_write(ADDR_CONFIG, run_config);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, {what, ": START pending with clk_core stopped"});
+    set_sleep_request(1);
+    sleep_cycles(urange(1, 2));
+    #(rrange(0.1, 0.5) * sleep_ns);
+    pulse_sleep_reset(sleep_reset_min());
+    failed = 0;
+    fork
+      begin
+        repeat (3) @(posedge clk_sleep);
+        #(rrange(0.05, 1.9) * sleep_ns);
+        park_core_reset();
+        #(core_reset_min());
+        rst_core_n = 1;
+      end
+      for (int sleep_edge = 1; sleep_edge <= 12; sleep_edge++) begin
+        @(posedge clk_sleep);
+        if (pre_slp_ack && !failed) begin
+          fail($sformatf("%s: slp_ack rose at clk_sleep edge %0d after rst_sleep_n, with clk_core stopped", what,
+                         sleep_edge - 1));
+          failed = 1;
+        end
+      end
+    join
+    core_hold = 0;
+    wait_ack(1, 12, {what, ": park once clk_core runs"});
+    parked_check(6, 1, what);
+
+    // SLEEP RESET DURING A RUN WITH slp_req HIGH
+    // The run is the START of the last case. The rebuilt unit finds the gate open, keeps run low and parks
+    // the core once the run has handed off its peak word. The stream pauses from before slp_req until well
+    // after the rebuild, so that the run outlasts the rebuild at any sleep clock rate.
+    pause_at = urange(200, 2000);
+    fork
+      park_wake_stream({what, ": wake"});
+      begin
+        wait (fe_enable && fe_count >= pause_at);
+        fe_enable = 0;
+      end
+    join
+    what = "sleep_resets: rst_sleep_n during a run with slp_req high";
+    park_case(what, 0);
+    start_behind(what);
+    set_sleep_request(1);
+    sleep_cycles(urange(1, 3));
+    #(rrange(0.1, 0.5) * sleep_ns);
+    pulse_sleep_reset(sleep_reset_min());
+    sleep_cycles(14);
+    if (slp_ack) fail({what, ": slp_ack high with the run paused at a sample"});
+    @(negedge clk_core);
+    peak_refused = 1;
+    fe_enable = 1;
+    while (!dm_peak_valid && fe_count < 2 * CAPTURE_SAMPLES) core_cycles(64);
+    if (!dm_peak_valid) fail({what, ": no peak word at the end of the run"});
+
+    // SLEEP RESET WHILE THE PEAK WORD WAITS
+    // The same run with slp_req still high. The demodulator refuses the peak word until 0.1 to 0.5 sleep
+    // periods after the fifth clk_sleep edge after a second rst_sleep_n rises. The core then goes idle while
+    // it first sees the rebuilt unit's run and ready, and must not take the START behind the run.
+    what = "sleep_resets: rst_sleep_n with slp_req high while the peak word waits";
+    park_case(what, 1);
+    sleep_cycles(urange(1, 3));
+    #(rrange(0.1, 0.5) * sleep_ns);
+    pulse_sleep_reset(sleep_reset_min());
+    park_cause_at = -1.0;
+    park_cause_peak = 1;
+    fork
+      begin
+        repeat (5) @(posedge clk_sleep);
+        #(rrange(0.1, 0.5) * sleep_ns);
+        peak_refused = 0;
+      end
+      ack_after_close(40, "the peak hand-off", "rst_sleep_n", what);
+    join
+    parked_check(8, 1, what);
+    end_status_check = 0;
+    park_wake(1, {what, ": wake"});
+    case_end();
+    end_status_check = 1;
+
+    // CORE RESET, THEN slp_req
+    // slp_req is taken at the second clk_sleep edge after rst_core_n falls. The gate is shown closed only
+    // once the controller has left that reset, so the park comes after it.
+    what = "sleep_resets: slp_req during rst_core_n";
+    start_behind(what);
+    park_case(what, 0);
+    @(posedge clk_sleep);
+    #(rrange(0.05, 0.45) * sleep_ns);
+    park_core_reset();
+    park_hold = 1;
+    park_cause_at = -1.0;
+    fork
+      begin
+        #(core_reset_min());
+        rst_core_n = 1;
+        park_cause_at = $realtime;
+      end
+      begin
+        @(posedge clk_sleep);
+        set_sleep_request(1);
+      end
+      ack_after_close(8, "the end of rst_core_n", "the fall of rst_core_n", what);
+    join
+    parked_check(8, 1, what);
+
+    // CORE RESET WHILE THE UNIT WAITS FOR THE PARK
+    // The reset cuts off the run, and the park again comes only after the reset.
+    park_wake(1, {what, ": wake"});
+    what = "sleep_resets: rst_core_n while the unit waits for the park";
+    start_behind(what);
+    park_case(what, 0);
+    set_sleep_request(1);
+    sleep_cycles(urange(2, 4));
+    #(rrange(0.0, sleep_ns));
+    park_core_reset();
+    park_hold = 1;
+    park_cause_at = -1.0;
+    fork
+      begin
+        #(core_reset_min());
+        rst_core_n = 1;
+        park_cause_at = $realtime;
+      end
+      ack_after_close(8, "the end of rst_core_n", "the fall of rst_core_n", what);
+    join
+    parked_check(8, 1, what);
+
+    // SLEEP RESET WITH slp_req HIGH, THEN CORE RESET
+    // rst_core_n falls 0.05 to 1.9 sleep periods after the third clk_sleep edge after rst_sleep_n rises and
+    // cuts off the run, which waits at its first sample. The rebuilt unit keeps run low, so the START behind
+    // the run stays pending, and parks the core once the controller has left the reset.
+    park_wake(1, {what, ": wake"});
+    what = "sleep_resets: rst_sleep_n with slp_req high and a run, rst_core_n from its third edge";
+    start_behind(what);
+    park_case(what, 1);
+    set_sleep_request(1);
+    sleep_cycles(urange(2, 3));
+    #(rrange(0.1, 0.5) * sleep_ns);
+    pulse_sleep_reset(sleep_reset_min());
+    park_cause_at = -1.0;
+    fork
+      begin
+        repeat (3) @(posedge clk_sleep);
+        #(rrange(0.05, 1.9) * sleep_ns);
+        park_core_reset();
+        #(core_reset_min());
+        rst_core_n = 1;
+        park_cause_at = $realtime;
+      end
+      ack_after_close(8, "the end of rst_core_n", "rst_sleep_n", what);
+    join
+    parked_check(8, 1, what);
+    park_wake(1, {what, ": wake"});
+
+    park_watch = 0;
+    trim_settle("sleep_resets: trim after the last wake");
+  endtask
+
   // MAIN
-  string test_names [12] = '{"workload", "stops", "resets", "reset_min", "stopped_partner", "apb_reset",
-                             "dither", "single", "runs32", "bins", "slow_sleep", "agc"};
+  string test_names [13] = '{"workload", "stops", "resets", "reset_min", "stopped_partner", "apb_reset",
+                             "dither", "single", "runs32", "bins", "slow_sleep", "agc", "sleep_resets"};
 
   initial begin
     real value;
@@ -4127,10 +4584,12 @@
     end
   end
 
+  // reset_min also runs the resets around a park, so those cases need no bench run of their own.
   initial begin
     wait (ready_for_test);
     if (test_name == "reset_min") begin
       test_reset_min();
+      test_sleep_resets();
       finish_bench();
     end
   end
@@ -4166,5 +4625,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (ready_for_test);
+    if (test_name == "sleep_resets") begin
+      test_sleep_resets();
+      finish_bench();
+    end
+  end
 
 endmodule
