--- a/tb/barrow_acq_tb.sv
+++ b/tb/barrow_acq_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_SLOPE      = 12'h020;
 
   localparam logic [31:0] CONFIG_RESET = 32'h0024_5081;
-  localparam logic [31:0] CONFIG_MASK  = 32'h00FF_7FFF;
+  localparam logic [31:0] CONFIG_MASK  = 32'hFFFF_7FFF;
   localparam logic [2:0]  PROT_DATA    = 3'b001;  // privileged, secure, data
   localparam int TRIM_RESET      = 'h80000;
   localparam int TRIM_MAX        = 'hFFFFF;
@@ -22,6 +22,7 @@
   localparam int CAPTURE_SAMPLES = 24576;
   localparam int FIGURE_LIMIT    = 5999;
   localparam int ERROR_LIMIT     = 20;
+  localparam logic [2:0] NO_CELL_BIN = 3'd7;
 
   // PORTS
   logic        clk_core = 0;
@@ -931,6 +932,39 @@
                    name, case_captures, lines, pilots, meta[2]));
   endtask
 
+  // DETECTION THRESHOLD
+  logic [7:0] threshold_values [0:7];
+
+  function automatic logic [31:0] threshold_word(logic [31:0] word, logic [7:0] threshold);
+    if (word[9:0] < {threshold, 2'b00}) word[23:21] = NO_CELL_BIN;
+    return word;
+  endfunction
+
+  // Reads the THRESHOLD values in a case's threshold.hex, each checked
+  // against the peak word that the model gives with it.
+  task automatic case_thresholds(string name);
+    logic [31:0] pairs [0:15];
+    logic [31:0] words [0:63];
+    int count;
+    for (int index = 0; index < 16; index++) pairs[index] = 32'hFFFF_FFFF;
+    for (int index = 0; index < 64; index++) words[index] = 32'hFFFF_FFFF;
+    $readmemh({"tests/cases/", name, "/meta.hex"}, words);
+    $readmemh({"tests/cases/", name, "/threshold.hex"}, pairs);
+    count = 0;
+    while (count < 8 && pairs[2 * count] != 32'hFFFF_FFFF) begin
+      threshold_values[count] = pairs[2 * count][7:0];
+      if (threshold_word(words[3], threshold_values[count]) !== pairs[2 * count + 1])
+        fail($sformatf("%s: bench threshold rule gives %08h at THRESHOLD %0d, reference %08h", name,
+                       threshold_word(words[3], threshold_values[count]), threshold_values[count],
+                       pairs[2 * count + 1]));
+      count++;
+    end
+    if (count == 0) begin
+      fail($sformatf("tests/cases/%s/threshold.hex missing or empty", name));
+      finish_bench();
+    end
+  endtask
+
   // PILOTS
   task automatic make_pilots(int count, int span);
     for (int index = 0; index < count; index++) begin
@@ -1051,23 +1085,36 @@
   bit  run_fresh = 0;
   bit  force_agc = 0;         // AGC on whatever the case says
   logic [31:0] run_config = 0;
+  logic [7:0]  start_threshold = 0;  // THRESHOLD that case_begin writes
+  logic [7:0]  run_threshold = 0;    // THRESHOLD that the run's START word carried
 
   task automatic case_begin(string name, bit with_pilots, int gain);
     load_case(name);
     run_config = meta[2];
+    run_config[31:24] = start_threshold;
     if (gain >= 0 && meta[2][8]) gain = -1;
     if (gain >= 0) run_config[14:9] = 6'(gain);
     if (force_agc) run_config[8] = 1'b1;
 
     reg_write(ADDR_CONFIG, run_config);
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config & CONFIG_MASK, "CONFIG before START");
+    case_start(name, with_pilots);
+  endtask
+
+  // Starts the loaded case with CONFIG as it stands, which run_config must hold.
+  task automatic case_start(string name, bit with_pilots);
     reg_write(ADDR_COMMAND, 32'h1);
     reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(12), {name, ": run busy"});
+    case_run(name, with_pilots);
+  endtask
+
+  task automatic case_run(string name, bit with_pilots);
+    run_threshold = run_config[31:24];
     fll_ki = int'(run_config[19:16]);
     fll_kp = int'(run_config[23:20]);
 
     gain_model(run_config, case_captures, int'(meta[0]));
-    if (run_config == meta[2])
+    if (run_config[23:0] == meta[2][23:0])
       for (int capture = 0; capture < case_captures; capture++)
         if (gain_expected[capture] != meta[7 + capture][5:0])
           fail($sformatf("%s: bench gain model gives %0d in capture %0d, reference %0d",
@@ -1118,14 +1165,14 @@
       count++;
     end
 
-    expected = meta[3] | (32'(run_tag % 8) << 29);
+    expected = threshold_word(meta[3], run_threshold) | (32'(run_tag % 8) << 29);
     if (peak_count != peak_base + 1)
       fail($sformatf("%s: %0d peak words, expected one", case_name, peak_count - peak_base));
     else if (peak_last !== expected)
-      fail($sformatf("%s: peak %08h (m %0d c %0d b %0d E %0d tag %0d), expected %08h (m %0d c %0d b %0d E %0d tag %0d)",
+      fail($sformatf("%s: peak %08h (m %0d c %0d b %0d E %0d tag %0d), expected %08h (m %0d c %0d b %0d E %0d tag %0d) at THRESHOLD %0d",
                      case_name, peak_last, peak_last[9:0], peak_last[20:10], peak_last[23:21], peak_last[28:24],
                      peak_last[31:29], expected, expected[9:0], expected[20:10], expected[23:21], expected[28:24],
-                     expected[31:29]));
+                     expected[31:29], run_threshold));
     else
       note($sformatf("%s: peak %08h cell %0d bin %0d metric %0d E %0d tag %0d", case_name, peak_last,
                      peak_last[20:10], peak_last[23:21], peak_last[9:0], peak_last[28:24], peak_last[31:29]));
@@ -1299,7 +1346,7 @@
 
     reg_read(ADDR_ID, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] != 24'h4241_01 || lanes < 4 || lanes > 7)
+    if (data[31:8] != 24'h4241_02 || lanes < 4 || lanes > 7)
       fail($sformatf("ID reads %08h", data));
     reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
     reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "COMMAND reset value");
@@ -1357,9 +1404,55 @@
   endtask
 
   task automatic test_single();
+    logic [31:0] data;
+    logic [31:0] next_config;
+    logic [7:0] low;
+    logic [7:0] high;
+    bit error;
+
     peak_backpressure = 1;
     run_case("single", 1, -1);
     run_case("single", 0, urange(0, 63));
+
+    // THRESHOLD above the metric, then on it, written during the run
+    // The write also changes GAIN so that a CONFIG word surely reaches the core.
+    note("single: THRESHOLD on each side of the metric");
+    case_thresholds("threshold");
+    low = threshold_values[0];
+    high = threshold_values[1];
+    start_threshold = high;
+    case_begin("threshold", 0, -1);
+    start_threshold = 0;
+    next_config = run_config;
+    next_config[31:24] = low;
+    next_config[14:9] = 6'((int'(run_config[14:9]) + urange(1, 63)) % 64);
+    config_write(next_config);
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, next_config, "single: CONFIG written during the run");
+    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 0, "single: START during the run", data);
+    end_status_check = 0;
+    case_end();
+    end_status_check = 1;
+
+    // the pending START carries the new THRESHOLD
+    run_config = next_config;
+    reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "single: pending START runs");
+    case_run("threshold", 0);
+    case_end();
+
+    // THRESHOLD alone by its strobe, and START at once
+    apb_transfer(1, ADDR_CONFIG, {high, 24'h00_0000}, 4'b1000, PROT_DATA, data, error);
+    if (error) fail("single: THRESHOLD write refused");
+    run_config[31:24] = high;
+    case_start("threshold", 0);
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "single: CONFIG after the THRESHOLD write");
+    case_end();
+
+    // an unprivileged THRESHOLD write is refused and the next run keeps the old value
+    apb_transfer(1, ADDR_CONFIG, {low, 24'h00_0000}, 4'b1000, 3'b000, data, error);
+    if (!error) fail("single: unprivileged THRESHOLD write ended without apb_pslverr");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "single: CONFIG after the refused THRESHOLD write");
+    case_start("threshold", 0);
+    case_end();
   endtask
 
   task automatic test_runs32();
@@ -1380,6 +1473,14 @@
       if (index == 1 && peak_last[23:21] != 3'd0)
         fail($sformatf("bin_m30: bin %0d, expected 0", peak_last[23:21]));
     end
+
+    // a capture without NPSS under a THRESHOLD
+    case_thresholds("noise");
+    start_threshold = threshold_values[0];
+    run_case("noise", 0, -1);
+    start_threshold = 0;
+    if (peak_last[23:21] != NO_CELL_BIN)
+      fail($sformatf("noise: bin %0d at THRESHOLD %0d, expected 7", peak_last[23:21], threshold_values[0]));
   endtask
 
   task automatic test_agc();
@@ -1749,6 +1850,78 @@
     trim_watch = 1;
     trim_probe(8, "resets: pilots after the parked core reset");
     run_case("single", 0, -1);
+    threshold_resets();
+  endtask
+
+  // Resets in the middle of a run with THRESHOLD set. A run cut off by
+  // rst_core_n gives no word, and the next START carries the register's
+  // THRESHOLD. A run during rst_apb_n or rst_sleep_n ends with its own
+  // THRESHOLD, and after rst_apb_n the next START carries the reset value 0.
+  task automatic threshold_resets();
+    logic [31:0] data;
+    logic [7:0] low;
+    logic [7:0] high;
+    int stop;
+    bit error;
+
+    note("resets: rst_core_n during a run with THRESHOLD set");
+    case_thresholds("threshold");
+    low = threshold_values[0];
+    high = threshold_values[1];
+    start_threshold = low;
+    case_begin("threshold", 0, -1);
+    start_threshold = 0;
+    apb_transfer(1, ADDR_CONFIG, {high, 24'hFF_FFFF}, 4'b1000, PROT_DATA, data, error);
+    if (error) fail("resets: THRESHOLD write refused");
+    run_config[31:24] = high;
+    stop = urange(3000, CAPTURE_SAMPLES + 4000);
+    while (fe_count < stop) core_cycles(64);
+    if (peak_count != peak_base) fail("resets: peak before the reset");
+    core_reset_on();
+    case_abort();
+    #(core_reset_min() + rrange(0.0, sleep_ns));
+    hook_setup = HOOK_CORE_RELEASE;
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "resets: CONFIG in the first cycle after rst_core_n");
+    run_tag = 0;
+    wait_domains("resets: after rst_core_n with THRESHOLD");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "resets: CONFIG after rst_core_n");
+    core_cycles(6000);
+    if (peak_count != peak_base) fail("resets: run cut off by rst_core_n gave a peak");
+    case_start("threshold", 0);
+    case_end();
+
+    note("resets: rst_apb_n during a run with THRESHOLD set");
+    start_threshold = high;
+    case_begin("threshold", 0, -1);
+    start_threshold = 0;
+    stop = urange(3000, CAPTURE_SAMPLES + 4000);
+    while (fe_count < stop) core_cycles(64);
+    pulse_apb_reset(core_reset_min() + rrange(0.0, sleep_ns));
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "resets: CONFIG after rst_apb_n in a run");
+    fll_ki = 4;
+    fll_kp = 2;
+    status_checks = 0;
+    case_end();
+    status_checks = 1;
+    apb_transfer(1, ADDR_CONFIG, run_config, 4'b0111, PROT_DATA, data, error);
+    run_config[31:24] = 8'h00;
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "resets: CONFIG bytes 0 to 2 after rst_apb_n");
+    case_start("threshold", 0);
+    case_end();
+
+    note("resets: rst_sleep_n during a run with THRESHOLD set");
+    start_threshold = high;
+    case_begin("threshold", 0, -1);
+    start_threshold = 0;
+    stop = urange(3000, CAPTURE_SAMPLES + 4000);
+    while (fe_count < stop) core_cycles(64);
+    sleep_reset_on();
+    #(sleep_reset_min() + rrange(0.0, sleep_ns));
+    hook_setup = HOOK_SLEEP_RELEASE;
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "resets: CONFIG in the first cycle after rst_sleep_n");
+    wait_domains("resets: after rst_sleep_n with THRESHOLD");
+    case_end();
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "resets: CONFIG after the run across rst_sleep_n");
   endtask
 
   // One reset of minimum length and a check that every link works after it.
@@ -1919,6 +2092,63 @@
     // a run with a fresh CONFIG
     peak_backpressure = 1;
     run_case("single", 0, urange(0, 63));
+    threshold_transfers();
+  endtask
+
+  // Resets of minimum length while a CONFIG word with THRESHOLD set is on
+  // its way. The word also changes GAIN so that it is surely sent.
+  task automatic threshold_transfers();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [7:0] high;
+    int offset;
+    bit error;
+
+    case_thresholds("threshold");
+    load_case("threshold");
+    high = threshold_values[1];
+    value = meta[2];
+    value[31:24] = high;
+
+    // rst_apb_n: the next START carries THRESHOLD 0
+    value[14:9] = 6'(urange(0, 63));
+    offset = urange(0, 7);
+    note($sformatf("reset_min: rst_apb_n %0d cycles into a CONFIG transfer with THRESHOLD %0d", offset, high));
+    sleep_cycles(urange(0, 2));
+    #(rrange(0.0, sleep_ns));
+    reg_write(ADDR_CONFIG, value);
+    apb_cycles(offset);
+    #(rrange(0.0, apb_ns));
+    min_pulse(1);
+    apb_cycles(4);
+    wait_domains("reset_min: after rst_apb_n with THRESHOLD");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "reset_min: CONFIG after rst_apb_n with THRESHOLD");
+    fll_ki = 4;
+    fll_kp = 2;
+    apb_transfer(1, ADDR_CONFIG, value, 4'b0111, PROT_DATA, data, error);
+    run_config = value;
+    run_config[31:24] = 8'h00;
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "reset_min: CONFIG bytes 0 to 2 after rst_apb_n");
+    case_start("threshold", 0);
+    case_end();
+
+    // rst_core_n: the next START carries the register's THRESHOLD
+    value[14:9] = 6'((int'(value[14:9]) + urange(1, 63)) % 64);
+    offset = urange(0, 7);
+    note($sformatf("reset_min: rst_core_n %0d cycles into a CONFIG transfer with THRESHOLD %0d", offset, high));
+    sleep_cycles(urange(0, 2));
+    #(rrange(0.0, sleep_ns));
+    reg_write(ADDR_CONFIG, value);
+    apb_cycles(offset);
+    #(rrange(0.0, apb_ns));
+    min_pulse(0);
+    run_tag = 0;
+    apb_cycles(4);
+    wait_domains("reset_min: after rst_core_n with THRESHOLD");
+    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, value, "reset_min: CONFIG after rst_core_n with THRESHOLD");
+    run_config = value;
+    case_start("threshold", 0);
+    case_end();
   endtask
 
   task automatic test_stopped_partner();
@@ -2032,6 +2262,68 @@
     end
   endtask
 
+  // rst_apb_n with a START word on its way to the idle core, zero to four
+  // APB cycles after the access and once after STATUS shows the run. The
+  // word may still start one run with its own THRESHOLD. STATUS can keep its
+  // reset value until the run changes it, so the bench gives the START a
+  // GAIN other than fe_gain's, sees the run start on fe_gain, and holds
+  // fe_valid low until then.
+  task automatic threshold_start_resets();
+    logic [31:0] start_config;
+    logic [31:0] data;
+    logic [5:0] gain;
+    string outcome;
+    bit running;
+    bit error;
+
+    case_thresholds("threshold");
+    for (int round = 0; round < 6; round++) begin
+      load_case("threshold");
+      start_config = meta[2];
+      start_config[31:24] = threshold_values[1];
+      gain = 6'((int'(fe_gain) + urange(1, 63)) % 64);
+      start_config[14:9] = gain;
+      config_write(start_config);
+      reg_write(ADDR_COMMAND, 32'h1);
+      if (round < 5) apb_cycles(round);
+      else reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(12), "apb_reset: run busy before rst_apb_n");
+      #(rrange(0.0, apb_ns));
+      peak_base = peak_count;
+      pulse_apb_reset(core_reset_min());
+      fll_ki = 4;
+      fll_kp = 2;
+      apb_cycles(4);
+      wait_domains("apb_reset: after rst_apb_n with a START in flight");
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "apb_reset: CONFIG after rst_apb_n with a START in flight");
+      reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "apb_reset: no start pending after rst_apb_n");
+      reg_expect(ADDR_STATUS, 32'h1, 32'h0, "apb_reset: STATUS no start pending after rst_apb_n");
+
+      // one run with the old THRESHOLD, or none
+      running = fe_gain == gain;
+      outcome = running ? "one run" : "no run";
+      if (round < 5) note($sformatf("apb_reset: rst_apb_n %0d cycles after START, %s", round, outcome));
+      else note($sformatf("apb_reset: rst_apb_n after STATUS shows the run, %s", outcome));
+      if (running) begin
+        run_config = start_config;
+        status_checks = 0;
+        case_run("threshold", 0);
+        case_end();
+        status_checks = 1;
+      end else if (peak_count != peak_base) begin
+        fail("apb_reset: peak word without a run after rst_apb_n");
+      end
+
+      // a fresh START carries THRESHOLD 0
+      apb_transfer(1, ADDR_CONFIG, start_config, 4'b0111, PROT_DATA, data, error);
+      if (error) fail("apb_reset: CONFIG write refused after rst_apb_n");
+      run_config = start_config;
+      run_config[31:24] = 8'h00;
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config, "apb_reset: CONFIG bytes 0 to 2 after rst_apb_n");
+      case_start("threshold", 0);
+      case_end();
+    end
+  endtask
+
   task automatic test_apb_reset();
     logic [31:0] data;
     logic [31:0] previous;
@@ -2098,10 +2390,19 @@
       apb_transfer(1, ADDR_CONFIG, 32'h0000_0000, 4'b0100, PROT_DATA, unused, error);
       reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_50FF, "CONFIG after a byte 2 write");
       apb_transfer(1, ADDR_CONFIG, 32'hFFFF_FFFF, 4'b1010, PROT_DATA, unused, error);
-      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_7FFF, "CONFIG after bytes 1 and 3");
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'hFF00_7FFF, "CONFIG after bytes 1 and 3");
       reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
       reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "CONFIG unused bits");
+      apb_transfer(1, ADDR_CONFIG, 32'h5A00_0000, 4'b1000, PROT_DATA, unused, error);
+      if (error) fail("CONFIG byte 3 write refused");
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h5AFF_7FFF, "CONFIG after a THRESHOLD write alone");
+      apb_transfer(1, ADDR_CONFIG, 32'hA524_5081, 4'b0111, PROT_DATA, unused, error);
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h5A24_5081, "CONFIG after bytes 0 to 2");
+      apb_transfer(1, ADDR_CONFIG, 32'h0000_0000, 4'b0000, PROT_DATA, unused, error);
+      if (error) fail("CONFIG write without strobes refused");
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h5A24_5081, "CONFIG after a write without strobes");
       config_write(CONFIG_RESET);
+      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG after a whole-word write");
     end
 
     // START while pending
@@ -2126,6 +2427,7 @@
     gain_check = 1;
     fe_enable = 1;
     case_end();
+    threshold_start_resets();
 
     // core reset: first cycle, during, first cycle after
     note("apb_reset: accesses into rst_core_n");
