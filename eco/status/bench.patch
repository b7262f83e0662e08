The release 1.3 bench judges STATUS, PEAK, METRIC_SUM, TRIM and TEMP after rst_apb_n, the trim and pilots after rst_sleep_n with the core clock stopped, KI and KP after rst_core_n with clk_apb stopped and ID version 3, and the transfer check resets the receiver in every sender state.
--- a/tb/barrow_acq_tb.sv
+++ b/tb/barrow_acq_tb.sv
@@ -361,6 +361,8 @@
   bit     peak_hold = 0;
   logic [31:0] peak_held = 0;
   bit     core_reset_seen = 0;
+  logic [31:0] core_peak = 0;   // PEAK and METRIC_SUM that the core holds, from the model
+  logic [31:0] core_sum = 0;
   bit     figure_armed = 0;
   int     figure_cycles = -1;
 
@@ -818,6 +820,8 @@
     figure_armed = 0;
     fll_e_prev = 0;
     fll_reload_pending = 1;
+    core_peak = 0;
+    core_sum = 0;
     // The core copy of KI and KP after rst_core_n is not specified, so runs
     // keep CONFIG at 4 and 2 across it or write CONFIG before any pilot.
     fll_ki = 4;
@@ -884,6 +888,111 @@
     reg_poll(ADDR_STATUS, 32'hC, 32'h0, sleep_reads(12), what);
   endtask
 
+  // SNAPSHOTS AFTER rst_apb_n
+  // STATUS is judged on the core's fields alone (busy, tag, capture), since the others come from the
+  // APB and sleep domains.
+  localparam int SNAP_STATUS = 0;
+  localparam int SNAP_PEAK   = 1;
+  localparam int SNAP_SUM    = 2;
+  localparam int SNAP_TRIM   = 3;
+  localparam int SNAP_TEMP   = 4;
+  localparam logic [31:0] STATUS_CORE = 32'h0000_0FF2;
+
+  logic [31:0] snap_mask [0:4];
+  logic [31:0] snap_value [0:4];
+  bit          snapshot_failed = 0;
+  real         apb_release_at = 0.0;
+
+  always @(posedge rst_apb_n) apb_release_at = $realtime;
+
+  function automatic logic [11:0] snap_address(int index);
+    case (index)
+      SNAP_STATUS: return ADDR_STATUS;
+      SNAP_PEAK:   return ADDR_PEAK;
+      SNAP_SUM:    return ADDR_METRIC_SUM;
+      SNAP_TRIM:   return ADDR_TRIM;
+      default:     return ADDR_TEMP;
+    endcase
+  endfunction
+
+  function automatic string snap_name(int index);
+    case (index)
+      SNAP_STATUS: return "STATUS";
+      SNAP_PEAK:   return "PEAK";
+      SNAP_SUM:    return "METRIC_SUM";
+      SNAP_TRIM:   return "TRIM";
+      default:     return "TEMP";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] snap_reset(int index);
+    return index == SNAP_TRIM ? 32'(TRIM_RESET) : 32'h0;
+  endfunction
+
+  // Current values of the core and the sleep unit. A capture below 0 leaves that field out.
+  function automatic void snapshot_expect(bit busy, int tag, int capture);
+    snap_mask[SNAP_STATUS] = capture < 0 ? 32'h0000_0072 : STATUS_CORE;
+    snap_value[SNAP_STATUS] = (32'(capture < 0 ? 0 : capture) << 7) | (32'(tag % 8) << 4) | (32'(busy) << 1);
+    snap_mask[SNAP_PEAK] = 32'hFFFF_FFFF;
+    snap_value[SNAP_PEAK] = core_peak;
+    snap_mask[SNAP_SUM] = 32'hFFFF_FFFF;
+    snap_value[SNAP_SUM] = core_sum;
+    snap_mask[SNAP_TRIM] = 32'h001F_FFFF;
+    snap_value[SNAP_TRIM] = 32'h0010_0000 | 32'(slp_trim);
+    snap_mask[SNAP_TEMP] = 32'h0000_03FF;
+    snap_value[SNAP_TEMP] = 32'(slp_temp);
+  endfunction
+
+  // Reads the snapshots first to last in turn until each shows its current value. Before that a register
+  // may read its reset value, up to 24 clk_apb plus 16 clk_core periods after rst_apb_n rises or the
+  // core clock runs again at core_from (16 clk_sleep periods for TRIM and TEMP). With ends_reset set, the
+  // first read also ends rst_apb_n in its setup cycle. A failed watch reports its first late register.
+  task automatic snapshot_watch(int first, int last, real core_from, bit ends_reset, string what);
+    logic [31:0] data;
+    bit   seen [0:4];
+    int   left;
+    int   index;
+    real  sampled;
+    real  deadline;
+
+    for (int entry = 0; entry < 5; entry++) seen[entry] = 0;
+    left = last - first + 1;
+    index = first;
+    snapshot_failed = 0;
+    if (ends_reset) hook_setup = HOOK_APB_RELEASE;
+    while (left > 0 && !snapshot_failed) begin
+      reg_read(snap_address(index), data);
+
+      // these reads have no wait states, so rdata was registered one cycle before the end
+      sampled = apb_done_at - apb_ns - apb_release_at;
+      if (index <= SNAP_SUM)
+        deadline = (core_from > apb_release_at ? core_from - apb_release_at : 0.0) + 24.0 * apb_ns + 16.0 * period_ns;
+      else
+        deadline = 24.0 * apb_ns + 16.0 * sleep_ns;
+      if ((data & snap_mask[index]) === (snap_value[index] & snap_mask[index])) begin
+        seen[index] = 1;
+        left--;
+      end else if ((data & snap_mask[index]) !== (snap_reset(index) & snap_mask[index])) begin
+        fail($sformatf("%s: %s reads %08h %0.0f ns after rst_apb_n, neither %08h nor the reset value, mask %08h",
+                       what, snap_name(index), data, sampled, snap_value[index], snap_mask[index]));
+        snapshot_failed = 1;
+      end else if (sampled > deadline) begin
+        fail($sformatf("%s: %s still reads the reset value %08h %0.0f ns after rst_apb_n, expected %08h by %0.0f ns",
+                       what, snap_name(index), data, sampled, snap_value[index] & snap_mask[index], deadline));
+        snapshot_failed = 1;
+      end
+      do index = index == last ? first : index + 1;
+      while (seen[index] && left > 0);
+    end
+  endtask
+
+  // While the core clock is stopped the core's snapshots must keep their reset values.
+  task automatic snapshot_reset_check(string what);
+    reg_expect(ADDR_STATUS, STATUS_CORE, 32'h0, {what, ", STATUS"});
+    reg_expect(ADDR_PEAK, 32'hFFFF_FFFF, 32'h0, {what, ", PEAK"});
+    reg_expect(ADDR_METRIC_SUM, 32'hFFFF_FFFF, 32'h0, {what, ", METRIC_SUM"});
+  endtask
+
   // CASE DATA
   string case_name = "";
   int    case_captures = 1;
@@ -1177,6 +1286,8 @@
       note($sformatf("%s: peak %08h cell %0d bin %0d metric %0d E %0d tag %0d", case_name, peak_last,
                      peak_last[20:10], peak_last[23:21], peak_last[9:0], peak_last[28:24], peak_last[31:29]));
     run_tag++;
+    core_peak = expected;
+    core_sum = meta[4] & 32'h00FF_FFFF;
 
     if (figure_cycles < 0)
       fail($sformatf("%s: capture cycles not measured", case_name));
@@ -1346,7 +1457,7 @@
 
     reg_read(ADDR_ID, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] != 24'h4241_02 || lanes < 4 || lanes > 7)
+    if (data[31:8] != 24'h4241_03 || lanes < 4 || lanes > 7)
       fail($sformatf("ID reads %08h", data));
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
     reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "COMMAND reset value");
@@ -1753,6 +1864,8 @@
     if (rst_apb_n !== 1'b1) fail("bench: rst_apb_n not released by the read");
     reg_read(ADDR_PEAK, data);
     if (data != 0 && data != peak_last) fail($sformatf("resets: PEAK %08h after rst_apb_n", data));
+    snapshot_expect(1, run_tag, -1);
+    snapshot_watch(SNAP_STATUS, SNAP_TEMP, 0.0, 0, "resets: snapshots after rst_apb_n in a run");
     fll_ki = 4;
     fll_kp = 2;
     apb_cycles(24);
@@ -1760,8 +1873,8 @@
     make_pilots(40, 3000);
     pilots_start(40);
 
-    // snapshots need not be resent after rst_apb_n until their source changes
-    status_checks = 0;
+    // STATUS stays busy to the end of the run
+    status_checks = !snapshot_failed;
     case_end();
     status_checks = 1;
     pilots_finish("resets: pilots after rst_apb_n");
@@ -1850,9 +1963,42 @@
     trim_watch = 1;
     trim_probe(8, "resets: pilots after the parked core reset");
     run_case("single", 0, -1);
+    parked_apb_reset();
     threshold_resets();
   endtask
 
+  // rst_apb_n while the core is parked after a run. The sleep unit resends TRIM and TEMP at once, and the
+  // core its last status after the wake. The first gated core edge is not seen at the ports, so the bound
+  // counts from the latest that the wake rule allows: 6 core cycles after the sleep edge that takes the
+  // fall of slp_req.
+  task automatic parked_apb_reset();
+    logic [31:0] status;
+    int entry;
+
+    note("resets: rst_apb_n while parked after a run");
+    reg_read(ADDR_STATUS, status);
+    sleep_enter("resets: sleep before rst_apb_n");
+    entry = fll_t;
+    apb_reset_on();
+    #(core_reset_min() + rrange(0.0, sleep_ns));
+    fll_ki = 4;
+    fll_kp = 2;
+    snapshot_expect(0, run_tag, int'(status[11:7]));
+    snapshot_watch(SNAP_TRIM, SNAP_TEMP, 0.0, 1, "resets: TRIM and TEMP after rst_apb_n while parked");
+    snapshot_reset_check("resets: core snapshots after rst_apb_n while parked");
+    sleep_cycles(urange(2, 6));
+    snapshot_reset_check("resets: core snapshots later while parked");
+    fork
+      sleep_leave(entry, "resets: wake after rst_apb_n while parked");
+      begin
+        @(negedge slp_req);
+        @(posedge clk_sleep);
+        snapshot_watch(SNAP_STATUS, SNAP_SUM, $realtime + 6.0 * period_ns, 0,
+                       "resets: core snapshots after the wake from a park across rst_apb_n");
+      end
+    join
+  endtask
+
   // Resets in the middle of a run with THRESHOLD set. A run cut off by
   // rst_core_n gives no word, and the next START carries the register's
   // THRESHOLD. A run during rst_apb_n or rst_sleep_n ends with its own
@@ -1896,11 +2042,14 @@
     start_threshold = 0;
     stop = urange(3000, CAPTURE_SAMPLES + 4000);
     while (fe_count < stop) core_cycles(64);
-    pulse_apb_reset(core_reset_min() + rrange(0.0, sleep_ns));
-    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "resets: CONFIG after rst_apb_n in a run");
+    apb_reset_on();
+    #(core_reset_min() + rrange(0.0, sleep_ns));
     fll_ki = 4;
     fll_kp = 2;
-    status_checks = 0;
+    snapshot_expect(1, run_tag, -1);
+    snapshot_watch(SNAP_STATUS, SNAP_TEMP, 0.0, 1, "resets: snapshots after rst_apb_n in a run with THRESHOLD set");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "resets: CONFIG after rst_apb_n in a run");
+    status_checks = !snapshot_failed;
     case_end();
     status_checks = 1;
     apb_transfer(1, ADDR_CONFIG, run_config, 4'b0111, PROT_DATA, data, error);
@@ -1922,6 +2071,60 @@
     wait_domains("resets: after rst_sleep_n with THRESHOLD");
     case_end();
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "resets: CONFIG after the run across rst_sleep_n");
+
+    // rst_apb_n and rst_sleep_n together: the run ends with its own THRESHOLD
+    note("resets: rst_apb_n and rst_sleep_n together in a run with THRESHOLD set");
+    start_threshold = high;
+    case_begin("threshold", 0, -1);
+    start_threshold = 0;
+    stop = urange(3000, CAPTURE_SAMPLES + 4000);
+    while (fe_count < stop) core_cycles(64);
+    apb_reset_on();
+    sleep_reset_on();
+    #(sleep_reset_min() + rrange(0.0, sleep_ns));
+    rst_sleep_n = 1;
+    #(core_reset_min());
+    fll_ki = 4;
+    fll_kp = 2;
+    snapshot_expect(1, run_tag, -1);
+    snapshot_watch(SNAP_STATUS, SNAP_SUM, 0.0, 1, "resets: snapshots after rst_apb_n and rst_sleep_n in a run");
+    wait_domains("resets: after rst_apb_n and rst_sleep_n");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "resets: CONFIG after rst_apb_n and rst_sleep_n");
+    status_checks = !snapshot_failed;
+    case_end();
+    status_checks = 1;
+    trim_settle("resets: trim after rst_apb_n and rst_sleep_n");
+
+    // All three together cut the run off. The core's snapshots read its reset state, and the next START
+    // carries what CONFIG was given after the reset.
+    note("resets: all three resets in a run with THRESHOLD set");
+    start_threshold = low;
+    case_begin("threshold", 0, -1);
+    start_threshold = 0;
+    stop = urange(3000, CAPTURE_SAMPLES + 4000);
+    while (fe_count < stop) core_cycles(64);
+    core_reset_on();
+    apb_reset_on();
+    sleep_reset_on();
+    case_abort();
+    fll_t = TRIM_RESET;
+    #(sleep_reset_min() + rrange(0.0, sleep_ns));
+    rst_sleep_n = 1;
+    #(core_reset_min());
+    rst_core_n = 1;
+    run_tag = 0;
+    snapshot_expect(0, 0, 0);
+    snapshot_watch(SNAP_STATUS, SNAP_SUM, 0.0, 1, "resets: snapshots after all three resets in a run");
+    wait_domains("resets: after all three resets");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "resets: CONFIG after all three resets");
+    wait_trim(TRIM_RESET, 40, "resets: own trim after all three resets");
+    trim_allow_only(TRIM_RESET);
+    fll_reload_pending = 0;
+    run_config[31:24] = high;
+    reg_write(ADDR_CONFIG, run_config);
+    if (peak_count != peak_base) fail("resets: run cut off by all three resets gave a peak");
+    case_start("threshold", 0);
+    case_end();
   endtask
 
   // One reset of minimum length and a check that every link works after it.
@@ -2093,6 +2296,87 @@
     peak_backpressure = 1;
     run_case("single", 0, urange(0, 63));
     threshold_transfers();
+    status_transfer_resets();
+  endtask
+
+  // rst_apb_n of minimum length, offset APB cycles into a status transfer that began at trigger_at, and
+  // the snapshots after it. partner: 0 none, 1 rst_sleep_n, 2 rst_core_n, each also of minimum length.
+  task automatic status_transfer_reset(real trigger_at, int offset, int partner, bit busy, int tag,
+                                       int capture, string what);
+    real delay;
+    delay = trigger_at + (real'(offset) + rrange(0.0, 1.0)) * apb_ns - $realtime;
+    if (delay > 0.0) #(delay);
+    note($sformatf("%s: reset %0.1f ns after the transfer began", what, $realtime - trigger_at));
+    apb_reset_on();
+    if (partner == 1) begin
+      sleep_reset_on();
+      #(sleep_reset_min());
+      rst_sleep_n = 1;
+      #(core_reset_min() - sleep_reset_min());
+    end else if (partner == 2) begin
+      core_reset_on();
+      #(core_reset_min());
+      rst_core_n = 1;
+    end else begin
+      #(core_reset_min());
+    end
+    fll_ki = 4;
+    fll_kp = 2;
+    snapshot_expect(busy, tag, capture);
+    snapshot_watch(SNAP_STATUS, partner == 0 ? SNAP_TEMP : SNAP_SUM, 0.0, 1, what);
+  endtask
+
+  // rst_apb_n aimed at each status transfer of a run: the START's, which begins as fe_gain takes the
+  // run's GAIN, the peak word's, which begins with dm_peak_valid, and the one after the word is taken.
+  // A transfer lasts about seven APB cycles, and the offsets step through them.
+  task automatic status_transfer_resets();
+    logic [5:0] gain;
+    real trigger_at;
+
+    note("reset_min: rst_apb_n in the status transfers of a run");
+    peak_backpressure = 0;
+    for (int round = 0; round < 4; round++) begin
+      load_case("single");
+      gain = 6'((int'(fe_gain) + urange(1, 63)) % 64);
+      run_config = meta[2];
+      run_config[14:9] = gain;
+      reg_write(ADDR_CONFIG, run_config);
+      fork
+        reg_write(ADDR_COMMAND, 32'h1);
+        begin
+          while (fe_gain != gain) @(fe_gain);
+          trigger_at = $realtime;
+        end
+      join
+
+      // The last round adds rst_core_n, which cuts the run off.
+      if (round == 3) begin
+        status_transfer_reset(trigger_at, urange(0, 7), 2, 0, 0, 0,
+                              "reset_min: rst_apb_n and rst_core_n in the START's status transfer");
+        break;
+      end
+      status_transfer_reset(trigger_at, 3 * round, round == 1 ? 1 : 0, 1, run_tag, 0,
+                            $sformatf("reset_min: START's status transfer, round %0d", round));
+      case_run("single", 0);
+
+      peak_refused = 1;
+      wait (dm_peak_valid);
+      trigger_at = $realtime;
+      core_peak = threshold_word(meta[3], run_threshold) | (32'(run_tag % 8) << 29);
+      core_sum = meta[4] & 32'h00FF_FFFF;
+      status_transfer_reset(trigger_at, 3 * round + 1, round == 2 ? 1 : 0, 1, run_tag, case_captures - 1,
+                            $sformatf("reset_min: peak word's status transfer, round %0d", round));
+      if (round == 2) trim_settle("reset_min: trim after rst_sleep_n at the peak word");
+
+      peak_refused = 0;
+      wait (peak_count > peak_base);
+      trigger_at = $realtime;
+      status_transfer_reset(trigger_at, 3 * round + 2, round == 0 ? 1 : 0, 0, run_tag + 1, -1,
+                            $sformatf("reset_min: status transfer after the peak word, round %0d", round));
+      case_end();
+      if (round == 0) trim_settle("reset_min: trim after rst_sleep_n after the peak word");
+    end
+    run_tag = 0;
   endtask
 
   // Resets of minimum length while a CONFIG word with THRESHOLD set is on
@@ -2176,8 +2460,14 @@
       apb_hold = 0;
       run_tag = 0;
 
-      // a START still in flight may run once; the next status must arrive
+      // CONFIG reaches the core again once clk_apb runs, with its KI and KP
       reg_poll(ADDR_STATUS, 32'h4, 32'h0, sleep_reads(12), "stopped_partner: core out of reset");
+      apb_cycles(24);
+      fll_ki = int'(run_config[19:16]);
+      fll_kp = int'(run_config[23:20]);
+      trim_probe(2, "stopped_partner: KI and KP after rst_core_n with clk_apb stopped");
+
+      // a START still in flight may run once; the next status must arrive
       sleep_cycles(6);
       reg_read(ADDR_STATUS, status);
       if (status[1] || status[0]) begin
@@ -2207,7 +2497,10 @@
     end
 
     // rst_apb_n while clk_core is stopped, CONFIG transfer done or in flight
+    // TRIM and TEMP come back while the core clock is stopped, and the core's snapshots once it runs.
     for (int round = 0; round < 4; round++) begin
+      real resume_at;
+      reg_read(ADDR_STATUS, status);
       value = random_config();
       value[19:16] = 4'd7;
       value[23:20] = 4'd6;
@@ -2219,9 +2512,18 @@
       @(negedge clk_core);
       core_hold = 1;
       #(rrange(0.0, sleep_ns));
-      pulse_apb_reset(core_reset_min() + rrange(0.0, sleep_ns));
+      apb_reset_on();
+      #(core_reset_min() + rrange(0.0, sleep_ns));
+      snapshot_expect(0, run_tag, int'(status[11:7]));
+      snapshot_watch(SNAP_TRIM, SNAP_TEMP, 0.0, 1, "stopped_partner: TRIM and TEMP after rst_apb_n, core clock stopped");
+      snapshot_reset_check("stopped_partner: core snapshots after rst_apb_n, core clock stopped");
       #(rrange(1.0, 3.0) * sleep_ns);
+      snapshot_reset_check("stopped_partner: core snapshots later, core clock stopped");
+
+      // the core clock rises as soon as the hold ends
       core_hold = 0;
+      resume_at = $realtime;
+      snapshot_watch(SNAP_STATUS, SNAP_SUM, resume_at, 0, "stopped_partner: core snapshots after its clock runs again");
       fll_ki = 4;
       fll_kp = 2;
       apb_cycles(30);
@@ -2260,14 +2562,81 @@
       wait_domains("stopped_partner: sleep out of reset");
       trim_settle("stopped_partner: trim after sleep reset with the core stopped");
     end
+
+    // rst_sleep_n with the core clock stopped from before the reset until the sleep unit has rebuilt, so
+    // that the core never sees ready low: first with the FLL at rest, then after rst_core_n at steps
+    // through its wait for the answer, which comes about 7 sleep cycles after that reset.
+    config_write(CONFIG_RESET);
+    for (int round = 0; round < 7; round++) begin
+      string what;
+      bit waiting;
+      int prior_trim;
+      if (round > 0) begin
+        pulse_core_reset(core_reset_min());
+        run_tag = 0;
+        #((2.4 + 0.6 * real'(round) + rrange(0.0, 0.6)) * sleep_ns);
+      end
+      @(negedge clk_core);
+      waiting = !dm_pilot_ready;
+      prior_trim = fll_t;
+      what = $sformatf("stopped_partner: rst_sleep_n with the core clock stopped, FLL %s", waiting ? "waiting" : "at rest");
+      core_hold = 1;
+      #(rrange(0.0, sleep_ns));
+      pulse_sleep_reset(sleep_reset_min() + rrange(0.0, sleep_ns));
+      #(rrange(5.0, 8.0) * sleep_ns);
+      core_hold = 0;
+      stopped_sleep_reset_check(waiting, prior_trim, $realtime, what);
+    end
+    trim_probe(3, "stopped_partner: pilots after the stopped sleep resets");
+  endtask
+
+  // After rst_sleep_n with the core clock stopped throughout, dm_pilot_ready must be free and TRIM valid
+  // with the FLL's T, 40 sleep periods after the clock runs again at the latest. A waiting FLL may have
+  // taken the answer sent before the reset, or its own T after rst_core_n.
+  task automatic stopped_sleep_reset_check(bit waiting, int prior_trim, real from, string what);
+    logic [31:0] data;
+    real deadline;
+    bit ready_seen;
+    bit trim_seen;
+
+    deadline = from + 40.0 * sleep_ns;
+    ready_seen = 0;
+    while (!ready_seen && $realtime < deadline) begin
+      @(posedge clk_core);
+      ready_seen = pre_pilot_ready;
+    end
+    if (!ready_seen) fail($sformatf("%s: dm_pilot_ready still low 40 sleep periods after the clock ran again", what));
+
+    // TRIM may still hold the word from before the reset, so it is read once the bound has passed
+    while ($realtime < deadline) @(posedge clk_sleep);
+    reg_read(ADDR_TRIM, data);
+    trim_seen = data[20] && (int'(data[19:0]) == prior_trim || (waiting && int'(data[19:0]) == TRIM_RESET));
+    if (!trim_seen) begin
+      fail($sformatf("%s: TRIM reads %08h 40 sleep periods after the clock ran again, expected %05h valid%s",
+                     what, data, prior_trim, waiting && prior_trim != TRIM_RESET ? $sformatf(" or %05h valid", TRIM_RESET) : ""));
+      fll_resync();
+    end else begin
+      fll_t = int'(data[19:0]);
+      trim_allowed[fll_t] = 1;
+    end
+    fll_reload_pending = 0;
+
+    // an FLL still waiting only leaves that state by rst_core_n
+    if (!ready_seen) begin
+      pulse_core_reset(core_reset_min());
+      run_tag = 0;
+      wait_trim(fll_t, 40, {what, ", trim after the rst_core_n that frees the FLL"});
+      fll_resync();
+      fll_reload_pending = 0;
+    end
   endtask
 
   // rst_apb_n with a START word on its way to the idle core, zero to four
   // APB cycles after the access and once after STATUS shows the run. The
-  // word may still start one run with its own THRESHOLD. STATUS can keep its
-  // reset value until the run changes it, so the bench gives the START a
-  // GAIN other than fe_gain's, sees the run start on fe_gain, and holds
-  // fe_valid low until then.
+  // word may still start one run with its own THRESHOLD, perhaps before the
+  // status link is up again, so the bench gives the START a GAIN other than
+  // fe_gain's, sees the run start on fe_gain, and holds fe_valid low until
+  // then. STATUS must show the run once the snapshots' bound has passed.
   task automatic threshold_start_resets();
     logic [31:0] start_config;
     logic [31:0] data;
@@ -2289,9 +2658,17 @@
       else reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(12), "apb_reset: run busy before rst_apb_n");
       #(rrange(0.0, apb_ns));
       peak_base = peak_count;
-      pulse_apb_reset(core_reset_min());
+      apb_reset_on();
+      #(core_reset_min());
       fll_ki = 4;
       fll_kp = 2;
+      snapshot_failed = 0;
+      if (round == 5) begin
+        snapshot_expect(1, run_tag, 0);
+        snapshot_watch(SNAP_STATUS, SNAP_SUM, 0.0, 1, "apb_reset: snapshots after rst_apb_n in a run");
+      end else begin
+        rst_apb_n = 1;
+      end
       apb_cycles(4);
       wait_domains("apb_reset: after rst_apb_n with a START in flight");
       reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "apb_reset: CONFIG after rst_apb_n with a START in flight");
@@ -2305,7 +2682,8 @@
       else note($sformatf("apb_reset: rst_apb_n after STATUS shows the run, %s", outcome));
       if (running) begin
         run_config = start_config;
-        status_checks = 0;
+        while ($realtime < apb_release_at + 24.0 * apb_ns + 16.0 * period_ns) apb_cycles(1);
+        status_checks = !snapshot_failed;
         case_run("threshold", 0);
         case_end();
         status_checks = 1;
@@ -2427,6 +2805,16 @@
     gain_check = 1;
     fe_enable = 1;
     case_end();
+
+    // rst_apb_n after the run: the snapshots come back as they were
+    note("apb_reset: rst_apb_n after a run");
+    reg_read(ADDR_STATUS, data);
+    apb_reset_on();
+    #(core_reset_min() + rrange(0.0, sleep_ns));
+    fll_ki = 4;
+    fll_kp = 2;
+    snapshot_expect(0, run_tag, int'(data[11:7]));
+    snapshot_watch(SNAP_STATUS, SNAP_TEMP, 0.0, 1, "apb_reset: snapshots after rst_apb_n after a run");
     threshold_start_resets();
 
     // core reset: first cycle, during, first cycle after
--- a/tests/xfer/xfer_tb.sv
+++ b/tests/xfer/xfer_tb.sv
@@ -28,8 +28,16 @@
   int unsigned item = 0, stamp = 0;
   bit want = 1;
 
+  // A resending owner sends its word again whenever its link has been down, as the status sender does.
+  bit resend = 0;
+  bit fresh = 1;
+  always @(posedge clk_a) begin
+    if (!rst_a_n || !link) fresh <= 1;
+    else if (done) fresh <= 0;
+  end
+
   // Requests change at falling edges only, so no race with the rising edges that sample them
-  always @(negedge clk_a) send <= want;
+  always @(negedge clk_a) send <= want || (resend && fresh);
   always @(negedge clk_b) accept <= want_accept;
   assign word = {item[15:0], stamp[19:0], ~item[15:0], ~stamp[19:0]};
   bit taken [int unsigned];
@@ -87,8 +95,38 @@
     #(len);
     rst_a_raw = 1;
   endtask
+
+  // LINK RESTART
+  // A receiver reset makes a sender with an open link drop it. Only a sender whose clock was stopped
+  // through the reset with its link idle may find the receiver armed again and go on.
+  bit link_dropped = 0;
+  always @(negedge link) link_dropped = 1;
+
+  task automatic expect_restart(string what);
+    int count = 0;
+    while (!link_dropped && count < 8) begin
+      @(posedge clk_a); count++;
+    end
+    if (!link_dropped) begin
+      $display("ERROR %t: sender kept its link across a receiver reset (%s)", $time, what);
+      errors++;
+    end
+  endtask
+
+  // sender states as {link, open, req, wait}
+  function automatic bit in_state(int state);
+    case (state)
+      0: return !u_tx.link_q;
+      1: return u_tx.link_q && !u_tx.open_q;
+      2: return u_tx.open_q && !u_tx.req_q && !u_tx.wait_q;
+      3: return u_tx.req_q;
+      default: return u_tx.wait_q;
+    endcase
+  endfunction
+
   task automatic reset_b(real len);
     rst_b_raw = 0; reset_b_count++;
+    link_dropped = !link;
     before_reset = taken; taken.delete();
     sender_ran = run_a;
     #(len);
@@ -161,6 +199,74 @@
       expect_progress(3, "receiver reset");
     end
 
+    // receiver reset in each sender state, with the sender's clock running or stopped through the reset
+    // A running sender restarts an open link, and a stopped one a link with a request on it.
+    for (int k = 0; k < 40; k++) begin
+      int state;
+      bit stopped;
+      string what;
+      int guard;
+      state = k % 5;
+      stopped = (k / 5) % 2 == 1;
+      what = $sformatf("state %0d, sender %s", state, stopped ? "stopped" : "running");
+      guard = 0;
+      pa = 2.0 + $urandom_range(0, 600) / 10.0;
+      pb = 2.0 + $urandom_range(0, 600) / 10.0;
+      want = (state != 2);
+      if (state < 2) reset_a(minlen() + $urandom_range(0, 100));
+      do begin
+        @(negedge clk_a); guard++;
+      end while (!(rst_a_n && in_state(state)) && guard < 2000);
+      if (guard >= 2000) begin
+        $display("ERROR %t: sender never reached %s", $time, what);
+        errors++;
+      end
+      if (stopped) run_a = 0;
+      reset_b(minlen() + $urandom_range(0, 100));
+      if (stopped) begin
+        #($urandom_range(0, 200));
+        run_a = 1;
+      end
+      if (stopped ? state == 3 : state >= 2) expect_restart(what);
+      expect_progress(3, {"receiver reset in ", what});
+    end
+    $display("state cases done: takes %0d dones %0d", takes, dones);
+
+    // A resending owner with nothing new: receiver reset while the sender's clock is stopped and its link
+    // idle. If the sender restarts the link once its clock runs, its word must be delivered again, and the
+    // next new word must be delivered in any case.
+    resend = 1;
+    for (int k = 0; k < 20; k++) begin
+      int t0;
+      int guard;
+      guard = 0;
+      pa = 2.0 + $urandom_range(0, 600) / 10.0;
+      pb = 2.0 + $urandom_range(0, 600) / 10.0;
+      want = 0;
+      want_accept = 1;
+      do begin
+        @(negedge clk_a); guard++;
+      end while (!(rst_a_n && in_state(2) && !fresh && !send) && guard < 2000);
+      run_a = 0;
+      t0 = takes;
+      reset_b(minlen() + $urandom_range(0, 200));
+      #($urandom_range(0, 300));
+      run_a = 1;
+      guard = 0;
+      while (takes == t0 && guard < 100) begin
+        #(pa + pb); guard++;
+      end
+      if (link_dropped && takes == t0) begin
+        $display("ERROR %t: no word again after the link restarted with the sender stopped and idle", $time);
+        errors++;
+      end
+      expect_progress(1, "resending sender after a receiver reset");
+      want = 0;
+    end
+    resend = 0;
+    expect_progress(3, "resending sender");
+    $display("resend cases done: takes %0d dones %0d", takes, dones);
+
     // RANDOM: ratios, stops, resets on either side
     for (int r = 0; r < rounds; r++) begin
       int action = $urandom_range(0, 9);
