The release 1.5 bench counts the runs that one START gives across two core resets with clk_apb stopped between them, repeats that stop at the status and SLOPE links, judges KI and KP on the loop link during a run, across a park and through writes that leave them out, takes every run field from a START written during a run, reads ID version 5, and the transfer check gives the sender the receiver's reset flag and counts takes against sends with the sender stopped through a receiver reset.
diff -ruN a/tb/barrow_acq_tb.sv b/tb/barrow_acq_tb.sv
--- a/tb/barrow_acq_tb.sv	2026-12-25 20:19:50.204532604 +0000
+++ b/tb/barrow_acq_tb.sv	2026-12-25 20:19:50.210134038 +0000
@@ -896,8 +896,9 @@
     fll_reload_pending = 1;
     core_peak = 0;
     core_sum = 0;
-    // The core copy of KI and KP after rst_core_n is not specified, so runs
-    // keep CONFIG at 4 and 2 across it or write CONFIG before any pilot.
+    // The core's KI and KP follow the register only once the APB has sent
+    // them again, so runs keep CONFIG at 4 and 2 across rst_core_n or write
+    // CONFIG before any pilot.
     fll_ki = 4;
     fll_kp = 2;
   endfunction
@@ -1233,6 +1234,38 @@
     reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, sleep_reads(12), {what, ", TRIM register"});
   endtask
 
+  // One pilot whose trim step differs between the FLL's KI and KP and another pair, so that the trim shows
+  // which pair the FLL used. The step is never 0, so that the trim must move.
+  task automatic telling_pilot(int other_ki, int other_kp, string what);
+    int re;
+    int im;
+    int e;
+    int tries;
+    tries = 0;
+    do begin
+      re = urange(-3000, 3000);
+      im = urange(-3000, 3000);
+      e = int'((longint'(re) * longint'(im)) >>> 15);
+      tries++;
+    end while (((e >>> fll_ki) + ((e - fll_e_prev) >>> fll_kp) == (e >>> other_ki) + ((e - fll_e_prev) >>> other_kp)
+                || (e >>> fll_ki) + ((e - fll_e_prev) >>> fll_kp) == 0) && tries < 200);
+    if (tries >= 200)
+      fail($sformatf("bench: %s: no pilot tells KI %0d KP %0d from KI %0d KP %0d", what, fll_ki, fll_kp,
+                     other_ki, other_kp));
+    pilot_mem[0] = {16'(im), 16'(re)};
+    pilot_count = 1;
+    pilot_index = 0;
+  endtask
+
+  // Bounds on taking a pending START and on a snapshot's lag.
+  function automatic real start_bound();
+    return 48.0 * apb_ns + 32.0 * period_ns;
+  endfunction
+
+  function automatic real snapshot_lag();
+    return 24.0 * apb_ns + 16.0 * period_ns;
+  endfunction
+
   // Writes CONFIG and waits until the word has surely reached the core.
   task automatic config_write(logic [31:0] value);
     reg_write(ADDR_CONFIG, value);
@@ -1317,7 +1350,7 @@
     if (gain >= 0) run_config[14:9] = 6'(gain);
     if (force_agc) run_config[8] = 1'b1;
 
-    // START right behind the CONFIG word
+    // START right behind the CONFIG write
     burst_entry(0, ADDR_CONFIG, run_config, 4'hF);
     burst_entry(1, ADDR_COMMAND, 32'h1, 4'hF);
     apb_burst(2, errors);
@@ -1647,8 +1680,8 @@
 
     reg_read(ADDR_ID, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] != 24'h4241_04 || lanes < 4 || lanes > 7)
-      fail($sformatf("ID reads %08h", data));
+    if (data[31:8] != 24'h4241_05 || lanes < 4 || lanes > 7)
+      fail($sformatf("ID reads %08h, expected version 5", data));
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
     reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "COMMAND reset value");
     reg_expect(ADDR_STATUS, 32'h0000_0FFF, 32'h0, "STATUS after bring-up");
@@ -1707,6 +1740,7 @@
   task automatic test_single();
     logic [31:0] data;
     logic [31:0] next_config;
+    logic [7:0] gains;
     logic [7:0] low;
     logic [7:0] high;
     bit errors [0:3];
@@ -1726,6 +1760,13 @@
     entry = int'(pre_slp_trim);
     reg_write(ADDR_COMMAND, 32'h1);
     reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "single: START pending while parked");
+
+    // KI and KP written behind the START while parked
+    gains = run_config[23:16];
+    run_config[23:16] = other_gains(gains);
+    apb_transfer(1, ADDR_CONFIG, run_config, 4'b0100, PROT_DATA, data, error);
+    if (error) fail("single: KI and KP write while parked refused");
+    config_value = run_config;
     apb_cycles(48);
     core_cycles(32);
     wake_phase(rrange(0.0, 2.0 * core_half));
@@ -1733,10 +1774,18 @@
       sleep_leave(entry, "single: wake with a START");
       wake_stream("single");
     join
+    telling_pilot(int'(gains[3:0]), int'(gains[7:4]), "single: first pilot after the wake");
+    trim_watch = 1;
+    pilots_start(1);
+    pilots_finish("single: first pilot after the wake");
+    trim_settle($sformatf("single: trim from the first pilot after the wake, KI %0d and KP %0d written while parked",
+                          fll_ki, fll_kp));
+    trim_watch = 0;
+    note($sformatf("single: first pilot after the wake judged with KI %0d and KP %0d, written while parked",
+                   fll_ki, fll_kp));
     case_end();
 
-    // THRESHOLD above the metric, then on it, written during the run
-    // The write also changes GAIN so that a CONFIG word surely reaches the core.
+    // THRESHOLD above the metric, then on it, written during the run, with GAIN changed too
     note("single: THRESHOLD on each side of the metric");
     case_thresholds("threshold");
     low = threshold_values[0];
@@ -1748,8 +1797,9 @@
     next_config[31:24] = low;
     next_config[14:9] = 6'((int'(run_config[14:9]) + urange(1, 63)) % 64);
 
-    // Two CONFIG words and a START back to back. The second word follows the first on its own, so its KI
-    // applies to the pilots once both have had time to arrive, while the run goes on.
+    // Two CONFIG writes and a START back to back. The second KI follows the first on the loop link and
+    // applies to the pilots once both words have had time to arrive, while the run goes on, and the START
+    // waits behind the run with the run fields of the second write.
     next_config[19:16] = 4'd12;
     burst_entry(0, ADDR_CONFIG, {next_config[31:20], 4'd2, next_config[15:0]}, 4'hF);
     burst_entry(1, ADDR_CONFIG, next_config, 4'hF);
@@ -1761,17 +1811,33 @@
     config_value = next_config;
     fll_ki = 12;
     fll_kp = int'(next_config[23:20]);
-    // the bound on a pending START covers two CONFIG words ahead of it
-    #(48.0 * apb_ns + 32.0 * period_ns);
+    #(start_bound());
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, next_config, "single: CONFIG written during the run");
     reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "single: START during the run pending");
     trim_watch = 1;
     make_pilots(32, 3000);
     pilots_start(32);
-    pilots_finish("single: pilots after the second CONFIG word");
+    pilots_finish("single: pilots after the second CONFIG write");
     trim_settle("single: trim with KI 12 during the run");
+
+    // KI and KP written behind the pending START reach the FLL during the run
+    gains = next_config[23:16];
+    next_config[23:16] = other_gains(gains);
+    apb_transfer(1, ADDR_CONFIG, next_config, 4'b0100, PROT_DATA, data, error);
+    if (error) fail("single: KI and KP write behind the pending START refused");
+    config_value = next_config;
+    apb_cycles(24);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "single: START still pending after the KI and KP write");
+    fll_ki = int'(next_config[19:16]);
+    fll_kp = int'(next_config[23:20]);
+    telling_pilot(int'(gains[3:0]), int'(gains[7:4]), "single: pilot after the KI and KP write");
+    pilots_start(1);
+    pilots_finish("single: pilot after the KI and KP write");
+    trim_settle($sformatf("single: trim with KI %0d and KP %0d written behind the pending START", fll_ki, fll_kp));
     trim_watch = 0;
-    if (peak_count != peak_base) fail("bench: the run ended before the pilots after the second CONFIG word");
+    if (peak_count != peak_base) fail("bench: the run ended before the pilots after the KI and KP write");
+    note($sformatf("single: pilot during the run judged with KI %0d and KP %0d, written behind the pending START",
+                   fll_ki, fll_kp));
     end_status_check = 0;
     case_end();
     end_status_check = 1;
@@ -1795,7 +1861,7 @@
     if (!error) fail("single: unprivileged THRESHOLD write ended without apb_pslverr");
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "single: CONFIG after the refused THRESHOLD write");
 
-    // START behind two CONFIG words
+    // START behind two CONFIG writes
     run_config[14:9] = 6'((int'(run_config[14:9]) + urange(1, 63)) % 64);
     burst_entry(0, ADDR_CONFIG, run_config, 4'b0010);
     run_config[23:20] = 4'((int'(run_config[23:20]) + urange(1, 7)) % 8);
@@ -1808,36 +1874,133 @@
     config_value = run_config;
     case_started("threshold", 0, apb_done_at);
     case_end();
+    fields_without_gains();
   endtask
 
+  // CONFIG writes whose strobes leave out KI and KP send the core no word, so the FLL keeps its KI and KP
+  // although the writes carry another pair in byte 2.
+  task automatic fields_without_gains();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [3:0] strobes [4];
+    logic [7:0] gains;
+    bit error;
+
+    note("single: CONFIG writes without KI and KP");
+    strobes = '{4'b1000, 4'b0001, 4'b0010, 4'b1011};
+    gains = other_gains(config_value[23:16]);
+    for (int index = 0; index < 4; index++) begin
+      value = rand32();
+      value[23:16] = gains;
+      apb_transfer(1, ADDR_CONFIG, value, strobes[index], PROT_DATA, data, error);
+      if (error) fail($sformatf("single: CONFIG write with strobes %04b refused", strobes[index]));
+      for (int lane = 0; lane < 4; lane++)
+        if (strobes[index][lane]) config_value[8 * lane +: 8] = value[8 * lane +: 8];
+      config_value = config_value & CONFIG_MASK;
+    end
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, config_value, "single: CONFIG after writes without KI and KP");
+    apb_cycles(24);
+    if (fll_ki != int'(config_value[19:16]) || fll_kp != int'(config_value[23:20]))
+      fail("bench: the FLL model's KI and KP are not the register's");
+    telling_pilot(int'(gains[3:0]), int'(gains[7:4]), "single: pilot after writes without KI and KP");
+    trim_watch = 1;
+    pilots_start(1);
+    pilots_finish("single: pilot after writes without KI and KP");
+    trim_settle($sformatf("single: trim with KI %0d and KP %0d kept through writes without them", fll_ki, fll_kp));
+    trim_watch = 0;
+    note($sformatf("single: pilot judged with KI %0d and KP %0d after writes that left KI %0d and KP %0d unstrobed",
+                   fll_ki, fll_kp, gains[3:0], gains[7:4]));
+  endtask
+
+  // The runs32 START goes in during a run of the single case, behind a CONFIG write that changes CAPTURES,
+  // SHIFT, AGC, GAIN and THRESHOLD and keeps KI and KP, so that the START is the only word. Each field
+  // shows in the result: the captures and their gains, the AGC steps, and a THRESHOLD above the metric.
   task automatic test_runs32();
+    logic [31:0] long_config;
+    logic [31:0] short_config;
     peak_backpressure = 0;
-    run_case("runs32", 1, -1);
+    long_config = case_meta("runs32", 2);
+    long_config[31:24] = 8'((int'(case_meta("runs32", 3) & 32'h3FF) >> 2) + urange(1, 8));
+    load_case("single");
+    short_config = meta[2];
+    short_config[23:16] = long_config[23:16];
+    if (short_config[4:0] == long_config[4:0] || short_config[7:5] == long_config[7:5]
+        || short_config[8] == long_config[8] || short_config[14:9] == long_config[14:9])
+      fail("bench: the single case's CONFIG keeps a run field of the runs32 case");
+    config_write(short_config);
+    run_config = short_config;
+    case_start("single", 0);
+    reg_write(ADDR_CONFIG, long_config);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "runs32: START pending during the single run");
+    end_status_check = 0;
+    case_end();
+    end_status_check = 1;
+
+    load_case("runs32");
+    run_config = long_config;
+    reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "runs32: run from the START written during the single run");
+    case_run("runs32", 1);
+    case_end();
+    if (peak_last[23:21] != NO_CELL_BIN)
+      fail($sformatf("runs32: bin %0d at THRESHOLD %0d, expected 7", peak_last[23:21], long_config[31:24]));
+    note($sformatf("runs32: CONFIG %08h from the START written during the single run, fe_gain %0d after it",
+                   long_config, final_gain));
   endtask
 
   task automatic test_bins();
     string names [3];
+    logic [31:0] noise_config;
     names[0] = "bin_p30";
     names[1] = "bin_m30";
     names[2] = "half_sample";
     peak_backpressure = 1;
+    case_thresholds("noise");
     for (int index = 0; index < 3; index++) begin
-      run_case(names[index], index == 0, -1);
+      if (index < 2) begin
+        run_case(names[index], index == 0, -1);
+      end else begin
+        // The noise case's START goes in during this run, behind a CONFIG write that changes CAPTURES,
+        // SHIFT, GAIN and THRESHOLD and keeps KI and KP, so that the START is the only word.
+        case_begin(names[index], 0, -1);
+        noise_config = case_meta("noise", 2);
+        noise_config[31:24] = threshold_values[0];
+        noise_config[23:16] = run_config[23:16];
+        if (noise_config[4:0] == run_config[4:0] || noise_config[7:5] == run_config[7:5]
+            || noise_config[14:9] == run_config[14:9] || noise_config[31:24] == run_config[31:24])
+          fail("bench: the noise case's CONFIG keeps a run field of the half_sample case");
+        reg_write(ADDR_CONFIG, noise_config);
+        reg_write(ADDR_COMMAND, 32'h1);
+        reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "bins: noise START pending during the half_sample run");
+        end_status_check = 0;
+        case_end();
+        end_status_check = 1;
+      end
       if (index == 0 && int'(peak_last[23:21]) != lanes - 1)
         fail($sformatf("bin_p30: bin %0d, expected %0d", peak_last[23:21], lanes - 1));
       if (index == 1 && peak_last[23:21] != 3'd0)
         fail($sformatf("bin_m30: bin %0d, expected 0", peak_last[23:21]));
     end
 
-    // a capture without NPSS under a THRESHOLD
-    case_thresholds("noise");
-    start_threshold = threshold_values[0];
-    run_case("noise", 0, -1);
-    start_threshold = 0;
+    // a capture without NPSS under a THRESHOLD, with the run fields that CONFIG held when the START was written
+    load_case("noise");
+    run_config = noise_config;
+    reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "bins: noise run from the START written during the last run");
+    case_run("noise", 0);
+    case_end();
     if (peak_last[23:21] != NO_CELL_BIN)
       fail($sformatf("noise: bin %0d at THRESHOLD %0d, expected 7", peak_last[23:21], threshold_values[0]));
+    note($sformatf("bins: noise run with CONFIG %08h from the START written during the half_sample run", noise_config));
   endtask
 
+  // One word of a case's meta.hex, such as its CONFIG (2) or its peak word (3)
+  function automatic logic [31:0] case_meta(string name, int index);
+    logic [31:0] words [0:63];
+    for (int entry = 0; entry < 64; entry++) words[entry] = 32'hFFFF_FFFF;
+    $readmemh({"tests/cases/", name, "/meta.hex"}, words);
+    return words[index];
+  endfunction
+
   task automatic test_agc();
     peak_backpressure = 1;
     case_begin("agc", 1, -1);
@@ -1981,7 +2144,7 @@
       begin
         set_sleep_request(0);
         wake_at = $realtime;
-        // the CONFIG written while parked is with the core already, ahead of the reload and any pilot
+        // KI and KP written while parked are with the core already, ahead of the reload and any pilot
         fll_ki = int'(run_config[19:16]);
         fll_kp = int'(run_config[23:20]);
         fll_t = corrected;
@@ -2515,7 +2678,7 @@
     trim_watch = 1;
     trim_probe(4, "reset_min: pilots");
 
-    // CONFIG transfer
+    // KI and KP transfer
     for (int step = 0; step < 16; step++) begin
       kind = step % 2;
       offset = step / 2;
@@ -2702,8 +2865,9 @@
     run_tag = 0;
   endtask
 
-  // Resets of minimum length while a CONFIG word with THRESHOLD set is on
-  // its way. The word also changes GAIN so that it is surely sent.
+  // Resets of minimum length just after a CONFIG write with THRESHOLD set.
+  // The write also changes GAIN, and KI and KP, so that a loop word is on
+  // its way.
   task automatic threshold_transfers();
     logic [31:0] value;
     logic [31:0] data;
@@ -2719,8 +2883,9 @@
 
     // rst_apb_n: the next START carries THRESHOLD 0
     value[14:9] = 6'(urange(0, 63));
+    value[23:16] = other_gains(value[23:16]);
     offset = urange(0, 7);
-    note($sformatf("reset_min: rst_apb_n %0d cycles into a CONFIG transfer with THRESHOLD %0d", offset, high));
+    note($sformatf("reset_min: rst_apb_n %0d cycles after a CONFIG write with THRESHOLD %0d", offset, high));
     sleep_cycles(urange(0, 2));
     #(rrange(0.0, sleep_ns));
     reg_write(ADDR_CONFIG, value);
@@ -2741,8 +2906,9 @@
 
     // rst_core_n: the next START carries the register's THRESHOLD
     value[14:9] = 6'((int'(value[14:9]) + urange(1, 63)) % 64);
+    value[23:16] = other_gains(value[23:16]);
     offset = urange(0, 7);
-    note($sformatf("reset_min: rst_core_n %0d cycles into a CONFIG transfer with THRESHOLD %0d", offset, high));
+    note($sformatf("reset_min: rst_core_n %0d cycles after a CONFIG write with THRESHOLD %0d", offset, high));
     sleep_cycles(urange(0, 2));
     #(rrange(0.0, sleep_ns));
     reg_write(ADDR_CONFIG, value);
@@ -2783,7 +2949,7 @@
       apb_hold = 0;
       run_tag = 0;
 
-      // CONFIG reaches the core again once clk_apb runs, with its KI and KP
+      // KI and KP reach the core again once clk_apb runs
       reg_poll(ADDR_STATUS, 32'h4, 32'h0, sleep_reads(12), "stopped_partner: core out of reset");
       apb_cycles(24);
       fll_ki = int'(run_config[19:16]);
@@ -2819,7 +2985,7 @@
       trim_probe(2, "stopped_partner: trim after the core reset");
     end
 
-    // rst_apb_n while clk_core is stopped, CONFIG transfer done or in flight
+    // rst_apb_n while clk_core is stopped, KI and KP transfer done or in flight
     // TRIM and TEMP come back while the core clock is stopped, and the core's snapshots once it runs.
     for (int round = 0; round < 4; round++) begin
       real resume_at;
@@ -2855,6 +3021,9 @@
     end
     run_case("single", 0, urange(0, 63));
     stale_echo();
+    double_starts();
+    status_double_resets();
+    slope_stopped_resets();
 
     // rst_sleep_n while clk_apb is stopped: TRIM snapshot must follow
     for (int round = 0; round < 2; round++) begin
@@ -2984,6 +3153,396 @@
     trim_probe(2, "stopped_partner: pilots after the resets with clk_apb stopped");
   endtask
 
+  // START ACROSS TWO CORE RESETS
+  // A run waits at its first sample with a START pending behind it when rst_core_n comes, phase_ns after a
+  // falling clk_apb edge. clk_apb stops low after edge stop_edge of the release, rst_core_n comes again
+  // while it is stopped, and clk_apb runs again restart_ns after that release. The START must then give
+  // exactly one run, with COMMAND no longer pending, since a START still pending would start a second run
+  // once the first ends. The exception is a START whose run started before the second reset, which that
+  // reset cuts off, leaving one run or none. The START carries a GAIN other than 40, so fe_gain shows
+  // whether a run has started, which STATUS may not yet show. The second reset waits ten core cycles after
+  // the stop, by which time a request that stood at the stop has been taken and its run shows on fe_gain.
+  // With loop_word set, KI, KP and GAIN are written just before the first reset, so that a word is on its
+  // way, and a pilot then shows which KI and KP the core holds. fe_valid stays low, so that every run waits
+  // at its first sample, and a round leaves its run waiting for the next. A full round instead streams the
+  // case and counts the peak words.
+  task automatic double_start(int stop_edge, bit loop_word, real phase_ns, real restart_ns, bit full,
+                              output int runs, output bit cut);
+    logic [31:0] status;
+    logic [31:0] command;
+    logic [31:0] prior_config;
+    real restart_at;
+    string what;
+    int count;
+
+    what = $sformatf("stopped_partner: START across two rst_core_n, clk_apb stopped after edge %0d", stop_edge);
+    if (loop_word) what = {what, ", KI and KP on their way"};
+    runs = 0;
+    cut = 0;
+    fe_enable = 0;
+    fe_filler = 0;
+
+    // a run waiting and a START behind it
+    reg_read(ADDR_STATUS, status);
+    run_config = meta[2];
+    run_config[14:9] = other_gain(fe_gain);
+    reg_write(ADDR_CONFIG, run_config);
+    if (!status[1]) begin
+      reg_write(ADDR_COMMAND, 32'h1);
+      reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), {what, ", first run busy"});
+    end
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, {what, ", START pending behind the run"});
+    prior_config = run_config;
+    if (loop_word) begin
+      run_config[23:16] = other_gains(prior_config[23:16]);
+      run_config[14:9] = other_gain(prior_config[14:9]);
+      reg_write(ADDR_CONFIG, run_config);
+      apb_cycles(urange(0, 2));
+    end
+
+    // first reset, phase_ns after a falling clk_apb edge
+    @(negedge clk_apb);
+    #(phase_ns);
+    core_reset_on();
+    #(core_reset_min());
+    rst_core_n = 1;
+
+    // clk_apb stops low, and the second reset comes and goes
+    repeat (stop_edge) @(posedge clk_apb);
+    apb_hold = 1;
+    if (clk_apb) @(negedge clk_apb);
+    repeat (10) @(posedge clk_core);
+    #(1.0);
+    cut = fe_gain == run_config[14:9];
+    core_reset_on();
+    #(core_reset_min());
+    rst_core_n = 1;
+    #(restart_ns);
+    apb_hold = 0;
+    restart_at = $realtime;
+    run_tag = 0;
+    fll_ki = int'(run_config[19:16]);
+    fll_kp = int'(run_config[23:20]);
+
+    // One run, seen on fe_gain, since STATUS may still show the run from before the second reset, and no
+    // START left behind it.
+    while (fe_gain != run_config[14:9] && $realtime - restart_at < start_bound() + 4.0 * period_ns)
+      @(posedge clk_core);
+    if (fe_gain == run_config[14:9]) runs = 1;
+    while ($realtime - restart_at < start_bound() + snapshot_lag()) apb_cycles(1);
+    reg_read(ADDR_STATUS, status);
+    if (status[1] != (runs > 0))
+      fail($sformatf("%s: STATUS %08h disagrees with fe_gain %0d, the START's GAIN %0d", what, status, fe_gain,
+                     run_config[14:9]));
+    reg_read(ADDR_COMMAND, command);
+    if (command[0]) runs++;
+
+    if (loop_word && runs > 0) begin
+      telling_pilot(int'(prior_config[19:16]), int'(prior_config[23:20]), what);
+      pilots_start(1);
+      pilots_finish({what, ", pilot"});
+      trim_settle({what, ", trim with the new KI and KP"});
+    end
+
+    if (full && runs > 0) begin
+      case_run("single", 0);
+      case_end();
+
+      // a START left behind starts its run at once
+      runs = 1;
+      #(start_bound() + snapshot_lag());
+      reg_read(ADDR_STATUS, status);
+      if (status[1:0] != 2'b00) begin
+        peak_base = peak_count;
+        fe_filler = 1;
+        count = 0;
+        while (peak_count == peak_base && count < 2 * PERIOD_SAMPLES) begin
+          core_cycles(64);
+          count += 64;
+        end
+        fe_filler = 0;
+        runs += peak_count == peak_base ? 1 : peak_count - peak_base;
+        run_tag += peak_count - peak_base;
+
+        // the snapshots of the extra run, for the checks that follow
+        core_peak = peak_last;
+        reg_poll(ADDR_PEAK, 32'hFFFF_FFFF, core_peak, sleep_reads(6), {what, ", PEAK of the extra run"});
+        reg_read(ADDR_METRIC_SUM, core_sum);
+      end
+      reg_poll(ADDR_STATUS, 32'h73, 32'(run_tag % 8) << 4, sleep_reads(6), {what, ", STATUS after the runs"});
+      reg_read(ADDR_STATUS, status);
+      note($sformatf("%s: %0d peak words, STATUS tag %0d", what, runs, status[6:4]));
+    end
+
+    if (runs > 1 && !cut)
+      fail($sformatf("%s: %0d runs for one START, whose run had not started before the second reset", what, runs));
+    if (runs > 1 && cut)
+      fail($sformatf("%s: %0d runs for one START, whose run had started before the second reset", what, runs));
+    if (runs == 0 && !cut) fail($sformatf("%s: no run for one START", what));
+
+    // A START left pending is sent again after a further reset, and its run waits for the next round.
+    if (runs > 1 && !full) begin
+      pulse_core_reset(core_reset_min());
+      run_tag = 0;
+      reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(12), {what, ", run of the START left pending"});
+    end
+  endtask
+
+  // A GAIN other than the given one and other than fe_gain's reset value 40.
+  function automatic logic [5:0] other_gain(logic [5:0] gain);
+    logic [5:0] value;
+    value = 6'((int'(gain) + urange(1, 62)) % 64);
+    if (value == 6'd40) value = 6'((int'(gain) + 63) % 64);
+    return value;
+  endfunction
+
+  // KI and KP in [19:16] and [23:20] of CONFIG, a pair other than the given one either way round, since a
+  // swapped pair steps the trim alike when e_prev is 0.
+  function automatic logic [7:0] other_gains(logic [7:0] gains);
+    logic [7:0] value;
+    do value = {4'(urange(0, 7)), 4'(urange(0, 7))};
+    while (value == gains || value == {gains[3:0], gains[7:4]});
+    return value;
+  endfunction
+
+  // The stop steps through the clk_apb edges from the first reset's release, with clk_apb running again 1 to
+  // 2 core periods after the second release, until the START's run starts before the second reset. That
+  // stop, found on fe_gain, marks where the START word is loaded, and the four stops before it are then
+  // repeated at three restart delays each, since whether a word loaded on a stale arm level is taken depends
+  // on where the receiver arms itself between clk_apb edges. Further rounds put a KI and KP write ahead of
+  // the reset, at stops over the first 24 edges, and run clk_apb again 3 to 30 core periods after the
+  // release, when the core's receivers have armed themselves again. One round runs the case to its peak
+  // word, at the first stop that gave two runs with its phase and restart delay, or else at the last stop
+  // before the START's run started.
+  task automatic double_starts();
+    int runs;
+    int wrong;
+    int rounds;
+    int first_double;
+    int loaded_edge;
+    real double_restart;
+    real double_phase;
+    bit cut;
+    string outcomes;
+
+    note("stopped_partner: one START across two rst_core_n with clk_apb stopped between them");
+    extend_deadline(3.0e6);
+    load_case("single");
+    wrong = 0;
+    rounds = 0;
+    first_double = -1;
+    loaded_edge = -1;
+    outcomes = "";
+    for (int round = 0; round < 52; round++) begin
+      int stop_edge;
+      bit loop_word;
+      bit late;
+      real restart_ns;
+      real phase_ns;
+      phase_ns = rrange(0.0, apb_ns);
+      loop_word = 0;
+      late = 0;
+      restart_ns = rrange(1.0, 2.0) * period_ns;
+      if (round < 24) begin
+        stop_edge = round;
+        if (loaded_edge >= 0 && stop_edge > loaded_edge + 2) continue;
+      end else if (round < 36) begin
+        stop_edge = (loaded_edge < 0 ? 12 : loaded_edge) - 4 + (round - 24) / 3;
+        if (stop_edge < 0) continue;
+        restart_ns = (1.0 + 0.5 * real'((round - 24) % 3) + rrange(0.0, 0.05)) * period_ns;
+      end else if (round < 48) begin
+        loop_word = 1;
+        stop_edge = 2 * (round - 36) + urange(0, 1);
+      end else begin
+        late = 1;
+        loop_word = round % 2;
+        stop_edge = urange(0, 23);
+        restart_ns = rrange(3.0, 30.0) * period_ns;
+      end
+      double_start(stop_edge, loop_word, phase_ns, restart_ns, 0, runs, cut);
+      rounds++;
+      outcomes = {outcomes, $sformatf(" %0d", stop_edge)};
+      if (loop_word) outcomes = {outcomes, "k"};
+      if (late) outcomes = {outcomes, "l"};
+      outcomes = {outcomes, $sformatf(":%0d", runs)};
+      if (cut) outcomes = {outcomes, "c"};
+      if (cut && loaded_edge < 0 && round < 24) loaded_edge = stop_edge;
+      if (runs > 1 || (runs == 0 && !cut)) wrong++;
+      if (runs > 1 && first_double < 0 && !loop_word) begin
+        first_double = stop_edge;
+        double_restart = restart_ns;
+        double_phase = phase_ns;
+      end
+    end
+    note({"stopped_partner: runs after each stop (edge:runs, k with KI and KP, l late restart, c run started ",
+          "before the second reset):", outcomes});
+    note($sformatf("stopped_partner: %0d stops, %0d with a wrong count", rounds, wrong));
+    if (loaded_edge < 0) fail("stopped_partner: no stop came after the START's run started");
+
+    if (first_double < 0) begin
+      double_restart = rrange(1.0, 2.0) * period_ns;
+      double_phase = rrange(0.0, apb_ns);
+    end
+    double_start(first_double >= 0 ? first_double : (loaded_edge > 0 ? loaded_edge - 1 : 12), 0, double_phase,
+                 double_restart, 1, runs, cut);
+    config_write(CONFIG_RESET);
+    trim_probe(2, "stopped_partner: pilots after the double START rounds");
+  endtask
+
+  // STATUS ACROSS TWO APB RESETS
+  // rst_apb_n, clk_core stopped low after edge stop_edge of the release, rst_apb_n again while it is
+  // stopped, and clk_core running again restart_ns after that release. The core was resending its snapshot
+  // around the stop. STATUS, PEAK, METRIC_SUM, TRIM and TEMP must all show their sources' values within the
+  // snapshot lag, counted for the core from its clock's restart.
+  task automatic status_double_reset(int stop_edge, real restart_ns);
+    logic [31:0] status;
+    real resume_at;
+    string what;
+
+    what = $sformatf("stopped_partner: snapshots across two rst_apb_n, clk_core stopped after edge %0d", stop_edge);
+    reg_read(ADDR_STATUS, status);
+    #(rrange(0.0, apb_ns));
+    apb_reset_on();
+    #(core_reset_min());
+    rst_apb_n = 1;
+    repeat (stop_edge) @(posedge clk_core);
+    core_hold = 1;
+    if (clk_core) @(negedge clk_core);
+    #(1.0);
+    apb_reset_on();
+    #(core_reset_min());
+    rst_apb_n = 1;
+    #(restart_ns);
+    core_hold = 0;
+    resume_at = $realtime;
+    snapshot_expect(status[1], run_tag, int'(status[11:7]));
+    snapshot_watch(SNAP_STATUS, SNAP_TEMP, resume_at, 0, what);
+  endtask
+
+  // The core's status sender loads its snapshot about ten clk_apb periods after rst_apb_n ends, so the stop
+  // steps over the first 60 core edges, mostly with clk_core running again 1 to 2 clk_apb periods after the
+  // second release. The core holds a finished run's PEAK and METRIC_SUM and a tag other than 0, so a
+  // snapshot stuck at its reset value shows, and KI and KP other than the reset values, which the core must
+  // then have lost. A START after the last round must then show on STATUS.
+  task automatic status_double_resets();
+    logic [31:0] status;
+    logic [31:0] value;
+    int old_ki;
+    int old_kp;
+    int failed;
+
+    note("stopped_partner: snapshots across two rst_apb_n with clk_core stopped between them");
+    failed = 0;
+    extend_deadline(0.5e6);
+    value = random_config();
+    value[23:16] = other_gains(8'h24);
+    config_write(value);
+    old_ki = fll_ki;
+    old_kp = fll_kp;
+
+    // A trim on its way from the last pilots would change TRIM under the watch.
+    sleep_cycles(30);
+    reg_poll(ADDR_STATUS, 32'h3, 32'h0, sleep_reads(6), "stopped_partner: idle before the APB resets");
+    if (core_peak == 0 || run_tag % 8 == 0) fail("bench: no finished run before the APB resets");
+    for (int round = 0; round < 20; round++) begin
+      status_double_reset(3 * round + urange(0, 2), (round % 4 == 3 ? rrange(3.0, 20.0) : rrange(1.0, 2.0)) * apb_ns);
+      if (snapshot_failed) failed++;
+    end
+    note($sformatf("stopped_partner: snapshots after 20 stops over core edges 0 to 59, %0d late", failed));
+    fll_ki = 4;
+    fll_kp = 2;
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "stopped_partner: CONFIG after the APB resets");
+    telling_pilot(old_ki, old_kp, "stopped_partner: KI and KP after the APB resets");
+    pilots_start(1);
+    pilots_finish("stopped_partner: pilot after the APB resets");
+    trim_settle("stopped_partner: trim with the reset KI and KP after the APB resets");
+
+    // the status link still carries a change
+    load_case("single");
+    run_config = CONFIG_RESET;
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "stopped_partner: run busy after the APB resets");
+    reg_poll(ADDR_STATUS, 32'h70, 32'(run_tag % 8) << 4, 4, "stopped_partner: tag of the run after the APB resets");
+    pulse_core_reset(core_reset_min());
+    run_tag = 0;
+    fll_ki = 4;
+    fll_kp = 2;
+    reg_poll(ADDR_STATUS, STATUS_CORE, 32'h0, sleep_reads(6), "stopped_partner: STATUS after the run is cut off");
+    sleep_cycles(8);
+    if (!trim_allowed.exists(int'(pre_slp_trim)))
+      fail($sformatf("stopped_partner: slp_trim %05h after the run is cut off", pre_slp_trim));
+    fll_t = int'(pre_slp_trim);
+    fll_reload_pending = 0;
+    trim_probe(2, "stopped_partner: pilots after the run is cut off");
+  endtask
+
+  // SLOPE ACROSS A SLEEP RESET WITH clk_apb STOPPED
+  // A SLOPE write, clk_apb stopped low after edge stop_edge of the access, rst_sleep_n while it is stopped,
+  // and clk_apb running again restart_ns after the release. The written slope may have been lost with the
+  // table or be written after the reset. With second_write set, a second write to the same entry follows
+  // as soon as STATUS shows the sleep unit out of reset, and the table must then hold it, which it would
+  // not if the first word were taken twice.
+  task automatic slope_stopped_reset(int code, int stop_edge, real restart_ns, bit second_write,
+                                     output string outcome);
+    string what;
+    int first;
+    int second;
+    int change;
+
+    what = $sformatf("stopped_partner: SLOPE across rst_sleep_n, clk_apb stopped after edge %0d", stop_edge);
+    if (second_write) what = {what, ", written again"};
+    first = urange(20, 300);
+    do second = urange(20, 300); while (second == first);
+    slope_settle();
+    reg_write(ADDR_SLOPE, (32'(code >> 6) << 16) | 32'(first));
+    repeat (stop_edge) @(posedge clk_apb);
+    apb_hold = 1;
+    if (clk_apb) @(negedge clk_apb);
+    #(rrange(1.0, 5.0));
+    pulse_sleep_reset(sleep_reset_min() + rrange(0.0, apb_ns));
+    #(restart_ns);
+    apb_hold = 0;
+    wait_domains(what);
+    wait_trim(fll_t, 40, {what, ", trim resent"});
+    if (second_write) begin
+      slope_write(code >> 6, second);
+      slope_probe(code, change, what);
+      if (change != second)
+        fail($sformatf("%s: step of %0d, the second write %0d and the first %0d", what, change, second, first));
+    end else begin
+      slope_last = (32'(code >> 6) << 16) | 32'(first);
+      slope_probe(code, change, what);
+      if (change != 0 && change != first)
+        fail($sformatf("%s: step of %0d, expected 0 or the written %0d", what, change, first));
+    end
+    slope_model[code >> 6] = change;
+    slope_last = (32'(code >> 6) << 16) | 32'(change);
+    slope_unsettled = 0;
+    outcome = "other";
+    if (second_write && change == second) outcome = "second";
+    if (!second_write && change == first) outcome = "first";
+    if (!second_write && change == 0) outcome = "lost";
+    outcome = $sformatf(" %0d:%s", stop_edge, outcome);
+  endtask
+
+  // The word takes about three sleep periods from the write to the end of its handshake, so the stop steps
+  // through the first 80 clk_apb edges. clk_apb runs again before or after the sleep unit has armed itself.
+  task automatic slope_stopped_resets();
+    string outcome;
+    string outcomes;
+    int code;
+    note("stopped_partner: SLOPE writes across rst_sleep_n with clk_apb stopped");
+    extend_deadline(1000.0 * sleep_ns);
+    code = probe_code();
+    outcomes = "";
+    for (int round = 0; round < 10; round++) begin
+      slope_stopped_reset(code, 8 * round + urange(0, 7), rrange(0.2, 4.0) * sleep_ns, round % 2 == 0, outcome);
+      outcomes = {outcomes, outcome};
+    end
+    note($sformatf("stopped_partner: slope in the table after each stop (edge:write):%s", outcomes));
+  endtask
+
   // After rst_sleep_n with the core clock stopped throughout, dm_pilot_ready must be free and TRIM valid
   // with the FLL's T, 40 sleep periods after the clock runs again at the latest. A waiting FLL may have
   // taken the answer sent before the reset, or its own T after rst_core_n.
diff -ruN a/tests/xfer/xfer_tb.sv b/tests/xfer/xfer_tb.sv
--- a/tests/xfer/xfer_tb.sv	2026-12-25 20:19:50.207452239 +0000
+++ b/tests/xfer/xfer_tb.sv	2026-12-25 20:19:50.213079050 +0000
@@ -19,7 +19,16 @@
   acq_rst_sync u_rst_a (.clk(clk_a), .rst_n(rst_a_raw), .test_mode(1'b0), .rst_n_out(rst_a_n));
   acq_rst_sync u_rst_b (.clk(clk_b), .rst_n(rst_b_raw), .test_mode(1'b0), .rst_n_out(rst_b_n));
 
-  acq_xfer_tx #(.WIDTH(W)) u_tx (.clk(clk_a), .rst_n(rst_a_n), .send(send), .word(word), .done(done),
+  // The receiver's reset flag on the sender's clock, as each sender whose clock can stop has it.
+  logic receiver_up;
+  acq_rst_sync u_receiver_flag (.clk(clk_a), .rst_n(rst_b_raw), .test_mode(1'b0), .rst_n_out(receiver_up));
+
+  // A sender without the flag's input is built with NO_RECEIVER_FLAG.
+  acq_xfer_tx #(.WIDTH(W)) u_tx (.clk(clk_a), .rst_n(rst_a_n),
+`ifndef NO_RECEIVER_FLAG
+    .receiver_up(receiver_up),
+`endif
+    .send(send), .word(word), .done(done),
     .data_o(data), .req_o(req), .link_o(link), .ack_i(ack), .arm_i(arm), .echo_i(echo));
   // The sender's reset flag on the receiver's clock, as each receiver whose clock can stop has it.
   logic sender_up;
@@ -82,12 +91,12 @@
         $display("ERROR %t: stamp %0d taken twice", $time, rword[55:36]);
         errors++;
       end
+      // A sender stopped through the receiver's reset sees it on its flag, so no word is taken again.
       if (before_reset.exists(rword[55:36])) begin
         retaken++;
-        if (sender_ran) begin
-          $display("ERROR %t: stamp %0d taken again after a receiver reset that the sender saw", $time, rword[55:36]);
-          errors++;
-        end
+        $display("ERROR %t: stamp %0d taken again after a receiver reset, sender %s", $time, rword[55:36],
+                 sender_ran ? "running" : "stopped");
+        errors++;
       end
       if (rword[71:56] < last_item) begin
         $display("ERROR %t: item %0d after %0d", $time, rword[71:56], last_item);
@@ -99,6 +108,24 @@
     end
   end
 
+  // TAKES AGAINST SENDS
+  // The owner moves to its next item only when the sender reports the take, so with no sender reset each
+  // item is taken once between resets of the receiver.
+  bit counting = 0;
+  int item_takes [int unsigned];
+  int double_takes = 0;
+
+  always @(posedge clk_b) begin
+    if (counting && rst_b_n && valid) begin
+      item_takes[rword[71:56]] = item_takes.exists(rword[71:56]) ? item_takes[rword[71:56]] + 1 : 1;
+      if (item_takes[rword[71:56]] > 1) begin
+        $display("ERROR %t: item %0d taken %0d times for one send", $time, rword[71:56], item_takes[rword[71:56]]);
+        errors++;
+        double_takes++;
+      end
+    end
+  end
+
   task automatic reset_a(real len);
     rst_a_raw = 0; reset_a_count++; stamp_at_reset = stamp;
     #(len);
@@ -106,8 +133,8 @@
   endtask
 
   // LINK RESTART
-  // A receiver reset makes a sender with an open link drop it. Only a sender whose clock was stopped
-  // through the reset with its link idle may find the receiver armed again and go on.
+  // A receiver reset makes a sender with an open link drop it, also when the sender's clock was stopped
+  // through the reset and the receiver has armed itself again.
   bit link_dropped = 0;
   always @(negedge link) link_dropped = 1;
 
@@ -135,6 +162,7 @@
 
   task automatic reset_b(real len);
     rst_b_raw = 0; reset_b_count++;
+    item_takes.delete();
     link_dropped = !link;
     before_reset = taken; taken.delete();
     sender_ran = run_a;
@@ -230,7 +258,7 @@
     end
 
     // receiver reset in each sender state, with the sender's clock running or stopped through the reset
-    // A running sender restarts an open link, and a stopped one a link with a request on it.
+    // Either sender restarts an open link.
     for (int k = 0; k < 40; k++) begin
       int state;
       bit stopped;
@@ -257,13 +285,13 @@
         #($urandom_range(0, 200));
         run_a = 1;
       end
-      if (stopped ? state == 3 : state >= 2) expect_restart(what);
+      if (state >= 2) expect_restart(what);
       expect_progress(3, {"receiver reset in ", what});
     end
     $display("state cases done: takes %0d dones %0d", takes, dones);
 
     // A resending owner with nothing new: receiver reset while the sender's clock is stopped and its link
-    // idle. If the sender restarts the link once its clock runs, its word must be delivered again, and the
+    // idle. The sender restarts the link once its clock runs, its word must be delivered again, and the
     // next new word must be delivered in any case.
     resend = 1;
     for (int k = 0; k < 20; k++) begin
@@ -286,7 +314,10 @@
       while (takes == t0 && guard < 100) begin
         #(pa + pb); guard++;
       end
-      if (link_dropped && takes == t0) begin
+      if (!link_dropped) begin
+        $display("ERROR %t: link kept across a receiver reset with the sender stopped and idle", $time);
+        errors++;
+      end else if (takes == t0) begin
         $display("ERROR %t: no word again after the link restarted with the sender stopped and idle", $time);
         errors++;
       end
@@ -297,6 +328,34 @@
     expect_progress(3, "resending sender");
     $display("resend cases done: takes %0d dones %0d", takes, dones);
 
+    // Sender's clock stopped a few of its edges after a reported take, so that it stands with its next word
+    // pending, loaded or waiting for the acknowledge to fall. The receiver is reset for the minimum length
+    // and the sender's clock runs again up to six receiver periods after the reset ends, before or after
+    // the receiver has armed itself again. The receiver runs two to four times as fast as the sender.
+    for (int k = 0; k < 60; k++) begin
+      int step;
+      real delay;
+      step = k % 12;
+      pb = 5.0 + $urandom_range(0, 150) / 10.0;
+      pa = pb * (2.0 + $urandom_range(0, 20) / 10.0);
+      expect_progress(2, "settling before a stopped sender case");
+      counting = 1;
+      @(posedge clk_a iff (rst_a_n && done));
+      repeat (step) @(posedge clk_a);
+      #(0.1);
+      run_a = 0;
+      reset_b(minlen());
+      delay = pb * (1.25 * real'(k / 12) + $urandom_range(0, 100) / 100.0);
+      #(delay);
+      if ($test$plusargs("trace"))
+        $display("%t stopped sender case %0d: step %0d, restart %0.1f ns after the reset, receiver %s", $time, k,
+                 step, delay, arm ? "armed" : "not armed");
+      run_a = 1;
+      expect_progress(3, $sformatf("stopped sender %0d edges after a take", step));
+      counting = 0;
+    end
+    $display("stopped sender cases done: takes %0d dones %0d double takes %0d", takes, dones, double_takes);
+
     // RANDOM: ratios, stops, resets on either side
     for (int r = 0; r < rounds; r++) begin
       int action = $urandom_range(0, 9);
