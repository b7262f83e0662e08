`timescale 1ns/1ps

module barrow_acq_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_COMMAND    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_PEAK       = 12'h010;
  localparam logic [11:0] ADDR_METRIC_SUM = 12'h014;
  localparam logic [11:0] ADDR_TRIM       = 12'h018;
  localparam logic [11:0] ADDR_TEMP       = 12'h01C;
  localparam logic [11:0] ADDR_SLOPE      = 12'h020;

  localparam logic [31:0] CONFIG_RESET = 32'h0024_5081;
  localparam logic [31:0] CONFIG_MASK  = 32'h00FF_7FFF;
  localparam logic [2:0]  PROT_DATA    = 3'b001;  // privileged, secure, data
  localparam int TRIM_RESET      = 'h80000;
  localparam int TRIM_MAX        = 'hFFFFF;
  localparam int PERIOD_SAMPLES  = 38400;
  localparam int CAPTURE_SAMPLES = 24576;
  localparam int FIGURE_LIMIT    = 5999;
  localparam int ERROR_LIMIT     = 20;

  // PORTS
  logic        clk_core = 0;
  logic        clk_apb = 0;
  logic        clk_sleep = 0;
  logic        clk_scan = 0;
  logic        rst_core_n = 1;
  logic        rst_apb_n = 1;
  logic        rst_sleep_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  logic [11:0] fe_i = 0;
  logic [11:0] fe_q = 0;
  logic        fe_valid = 0;
  wire  [5:0]  fe_gain;
  wire         dm_peak_valid;
  logic        dm_peak_ready = 0;
  wire  [31:0] dm_peak_data;
  logic        dm_pilot_valid = 0;
  wire         dm_pilot_ready;
  logic [31:0] dm_pilot_data = 0;
  logic [11:0] apb_paddr = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0]  apb_pstrb = 0;
  logic [2:0]  apb_pprot = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic [9:0]  slp_temp = 0;
  logic        slp_req = 0;
  wire  [19:0] slp_trim;
  wire         slp_ack;

  // DESIGN
  barrow_acq dut (
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .clk_sleep      (clk_sleep),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_apb_n      (rst_apb_n),
    .rst_sleep_n    (rst_sleep_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_valid       (fe_valid),
    .fe_gain        (fe_gain),
    .dm_peak_valid  (dm_peak_valid),
    .dm_peak_ready  (dm_peak_ready),
    .dm_peak_data   (dm_peak_data),
    .dm_pilot_valid (dm_pilot_valid),
    .dm_pilot_ready (dm_pilot_ready),
    .dm_pilot_data  (dm_pilot_data),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .slp_temp       (slp_temp),
    .slp_req        (slp_req),
    .slp_trim       (slp_trim),
    .slp_ack        (slp_ack)
  );

  // SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 13.333;
  real   apb_ns = 40.0;
  real   sleep_ns = 600.0;
  real   scan_ns = 40.0;
  real   core_half = 6.667;
  real   apb_half = 20.0;
  real   sleep_half = 300.0;
  real   scan_half = 20.0;
  real   deadline_ns = 1.0e6;

  // ERRORS AND PROGRESS
  int error_count = 0;
  bit finishing = 0;
  bit checks_on = 0;

  function automatic void fail(string message);
    if (!finishing) begin
      error_count++;
      $display("[%t] check failed: %s", $time, message);
    end
  endfunction

  task automatic error_limit();
    wait (error_count >= ERROR_LIMIT);
    $display("stopping after %0d failed checks", error_count);
    finish_bench();
  endtask

  function automatic void note(string message);
    if (!finishing) $display("[%t] %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1;
    if (error_count == 0) begin
      $display("[%t] %s done", $time, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%t] %s done, %0d checks failed", $time, test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rrange(real low, real high);
    return low + (high - low) * real'(rand32() % 1000000) / 1000000.0;
  endfunction

  // CLOCKS
  bit     core_hold = 0;
  bit     apb_hold = 0;
  bit     scan_on = 0;
  bit     scan_follow = 0;
  longint core_edges = 0;

  logic        pre_fe_valid = 0;
  logic [5:0]  pre_fe_gain = 0;
  logic        pre_peak_valid = 0;
  logic        pre_peak_ready = 0;
  logic [31:0] pre_peak_data = 0;
  logic        pre_pilot_valid = 0;
  logic        pre_pilot_ready = 0;
  logic [31:0] pre_pilot_data = 0;
  logic        pre_pready = 0;
  logic        pre_pslverr = 0;
  logic [31:0] pre_prdata = 0;
  logic        pre_slp_ack = 0;
  logic [19:0] pre_slp_trim = 0;

  // Each generator samples the ports just before its rising edge, so the
  // monitors see exactly what the design sees at that edge.
  task automatic core_clock(real phase);
    #(phase);
    forever begin
      if (core_hold) wait (!core_hold);
      pre_fe_valid    = fe_valid;
      pre_fe_gain     = fe_gain;
      pre_peak_valid  = dm_peak_valid;
      pre_peak_ready  = dm_peak_ready;
      pre_peak_data   = dm_peak_data;
      pre_pilot_valid = dm_pilot_valid;
      pre_pilot_ready = dm_pilot_ready;
      pre_pilot_data  = dm_pilot_data;
      core_edges++;
      clk_core = 1;
      #(core_half);
      clk_core = 0;
      #(core_half);
    end
  endtask

  task automatic apb_clock(real phase);
    #(phase);
    forever begin
      if (apb_hold) wait (!apb_hold);
      pre_pready  = apb_pready;
      pre_pslverr = apb_pslverr;
      pre_prdata  = apb_prdata;
      clk_apb = 1;
      #(apb_half);
      clk_apb = 0;
      #(apb_half);
    end
  endtask

  task automatic sleep_clock(real phase);
    #(phase);
    forever begin
      pre_slp_ack  = slp_ack;
      pre_slp_trim = slp_trim;
      clk_sleep = 1;
      #(sleep_half);
      clk_sleep = 0;
      #(sleep_half);
    end
  endtask

  task automatic scan_clock(real phase);
    #(phase);
    forever begin
      if (!scan_on) wait (scan_on);
      clk_scan = 1;
      #(scan_half);
      clk_scan = 0;
      #(scan_half);
    end
  endtask

  // In test mode clk_scan copies clk_apb to keep the APB master in step
  // with the clock that every domain then runs on.
  always @(clk_apb) if (scan_follow) clk_scan = clk_apb;

  // PULSE WIDTH
  // A phase may be 0.5 ps short of half the period because delays are
  // rounded to the 1 ps precision.
  real core_rise_at = -1.0, core_fall_at = -1.0;
  real apb_rise_at = -1.0, apb_fall_at = -1.0;
  real sleep_rise_at = -1.0, sleep_fall_at = -1.0;

  always @(posedge clk_core) begin
    if (core_fall_at >= 0.0 && $realtime - core_fall_at < period_ns / 2.0 - 0.001)
      fail($sformatf("clk_core low phase of %0.4f ns", $realtime - core_fall_at));
    core_rise_at = $realtime;
  end

  always @(negedge clk_core) begin
    if (core_rise_at >= 0.0 && $realtime - core_rise_at < period_ns / 2.0 - 0.001)
      fail($sformatf("clk_core high phase of %0.4f ns", $realtime - core_rise_at));
    core_fall_at = $realtime;
  end

  always @(posedge clk_apb) begin
    if (apb_fall_at >= 0.0 && $realtime - apb_fall_at < apb_ns / 2.0 - 0.001)
      fail($sformatf("clk_apb low phase of %0.4f ns", $realtime - apb_fall_at));
    apb_rise_at = $realtime;
  end

  always @(negedge clk_apb) begin
    if (apb_rise_at >= 0.0 && $realtime - apb_rise_at < apb_ns / 2.0 - 0.001)
      fail($sformatf("clk_apb high phase of %0.4f ns", $realtime - apb_rise_at));
    apb_fall_at = $realtime;
  end

  always @(posedge clk_sleep) begin
    if (sleep_fall_at >= 0.0 && $realtime - sleep_fall_at < sleep_ns / 2.0 - 0.001)
      fail($sformatf("clk_sleep low phase of %0.4f ns", $realtime - sleep_fall_at));
    sleep_rise_at = $realtime;
  end

  always @(negedge clk_sleep) begin
    if (sleep_rise_at >= 0.0 && $realtime - sleep_rise_at < sleep_ns / 2.0 - 0.001)
      fail($sformatf("clk_sleep high phase of %0.4f ns", $realtime - sleep_rise_at));
    sleep_fall_at = $realtime;
  end

  // FLL MODEL
  int fll_t = TRIM_RESET;
  int fll_e_prev = 0;
  int fll_ki = 4;
  int fll_kp = 2;
  bit fll_reload_pending = 0;   // T is taken from slp_trim at the next pilot
  bit trim_allowed [int];

  function automatic int clamp_trim(longint value);
    if (value < 0) return 0;
    if (value > TRIM_MAX) return TRIM_MAX;
    return int'(value);
  endfunction

  function automatic void fll_take(logic [31:0] word);
    int re;
    int im;
    int e;
    re = int'($signed(word[15:0]));
    im = int'($signed(word[31:16]));
    e = int'((longint'(re) * longint'(im)) >>> 15);
    fll_t = clamp_trim(longint'(fll_t) + longint'(e >>> fll_ki) + longint'((e - fll_e_prev) >>> fll_kp));
    fll_e_prev = e;
    trim_allowed[fll_t] = 1;
  endfunction

  function automatic void trim_allow_only(int value);
    trim_allowed.delete();
    trim_allowed[value] = 1;
  endfunction

  // CORE PORTS
  bit     fe_enable = 0;
  int     fe_count = 0;
  int     fe_lines = 1;
  int     fe_captures = 1;
  int     fe_last_index = -1;
  longint fe_last_edge = -1;
  bit     gain_check = 0;
  int     gain_failed = -1;
  logic [5:0] gain_expected [0:31];
  bit     final_gain_check = 0;   // fe_gain after the last capture, until the peak word is taken
  logic [5:0] final_gain = 0;

  bit     pilots_on = 0;
  int     pilot_count = 0;
  int     pilot_index = 0;
  int     pilot_gap = 0;
  int     pilot_gap_max = 7;
  bit     pilot_taken = 0;
  bit     pilot_forbidden = 0;
  longint last_pilot_edge = -100;
  int     pilots_accepted = 0;
  int     pilot_faults = 0;
  bit     pilot_steady = 0;   // pilots offered back to back with the core running
  int     pilot_stall = 0;
  int     pilot_stall_max = 0;
  bit     reset_fault_seen = 0;
  real    core_reset_at = 0.0;
  real    sleep_reset_at = 0.0;

  bit     peak_backpressure = 0;
  bit     peak_refused = 0;
  int     peak_count = 0;
  logic [31:0] peak_last = 0;
  bit     peak_hold = 0;
  logic [31:0] peak_held = 0;
  bit     core_reset_seen = 0;
  bit     figure_armed = 0;
  int     figure_cycles = -1;

  logic [31:0] fe_mem [0:PERIOD_SAMPLES-1];
  logic [31:0] pilot_mem [0:4095];
  logic [31:0] meta [0:63];

  always @(posedge clk_core) begin
    if (checks_on && !finishing) begin

      // ports held in reset
      // a reset asserted in the same time step as this edge is not yet seen
      if (!rst_core_n && $realtime > core_reset_at && (pre_peak_valid || pre_pilot_ready) && !reset_fault_seen) begin
        fail($sformatf("dm_peak_valid %0b dm_pilot_ready %0b during rst_core_n, %0.1f ns after it fell",
                       pre_peak_valid, pre_pilot_ready, $realtime - core_reset_at));
        reset_fault_seen = 1;
      end

      // peak handshake
      if (peak_hold && !core_reset_seen) begin
        if (!pre_peak_valid)
          fail("dm_peak_valid fell before the word was taken");
        else if (pre_peak_data !== peak_held)
          fail($sformatf("dm_peak_data changed from %08h to %08h while held", peak_held, pre_peak_data));
      end
      // gain after the run
      if (final_gain_check && pre_peak_valid && pre_fe_gain !== final_gain) begin
        fail($sformatf("fe_gain %0d while the peak word waits, expected %0d after the last capture",
                       pre_fe_gain, final_gain));
        final_gain_check = 0;
      end
      if (pre_peak_valid && figure_armed && fe_last_edge >= 0) begin
        figure_cycles = int'(core_edges - 1 - fe_last_edge);
        figure_armed = 0;
      end
      if (pre_peak_valid && pre_peak_ready) begin
        peak_last = pre_peak_data;
        peak_count++;

        // A pending START may begin the next run at once, so the samples
        // of this run stop with the peak word.
        fe_enable = 0;
        gain_check = 0;
        final_gain_check = 0;
      end
      peak_hold = pre_peak_valid && !pre_peak_ready;
      peak_held = pre_peak_data;
      core_reset_seen = 0;

      // pilot handshake
      if (pre_pilot_valid && pre_pilot_ready) begin
        // report the first few only, a stuck ready repeats every cycle
        if (pilot_forbidden && pilot_faults < 3) begin
          fail("pilot accepted while the core is parked");
          pilot_faults++;
        end
        if (core_edges - last_pilot_edge < 4 && pilot_faults < 3) begin
          fail($sformatf("pilots accepted %0d cycles apart", core_edges - last_pilot_edge));
          pilot_faults++;
        end
        last_pilot_edge = core_edges;
        if (fll_reload_pending) begin
          if (!trim_allowed.exists(int'(pre_slp_trim)))
            fail($sformatf("FLL reload found slp_trim %05h, which the FLL never sent", pre_slp_trim));
          fll_t = int'(pre_slp_trim);
          fll_reload_pending = 0;
        end
        fll_take(pre_pilot_data);
        pilot_taken = 1;
        pilots_accepted++;
      end

      // The FLL pipeline keeps dm_pilot_ready low for a few cycles after each
      // pilot. A longer gap means that the core prepares to park or waits for
      // a reload word.
      if (pilot_steady && pre_pilot_valid && !pre_pilot_ready) begin
        pilot_stall++;
        if (pilot_stall > pilot_stall_max) pilot_stall_max = pilot_stall;
        if (pilot_stall == 20) fail("dm_pilot_ready low for 20 cycles with the core running");
      end else begin
        pilot_stall = 0;
      end

      // front-end samples
      if (pre_fe_valid) begin
        if (gain_check) begin
          int capture;
          int offset;
          capture = fe_count / PERIOD_SAMPLES;
          offset = fe_count % PERIOD_SAMPLES;
          if (capture < fe_captures && offset < CAPTURE_SAMPLES && pre_fe_gain !== gain_expected[capture]
              && gain_failed != capture) begin
            fail($sformatf("fe_gain %0d during capture %0d, expected %0d", pre_fe_gain, capture, gain_expected[capture]));
            gain_failed = capture;
          end
        end
        if (fe_count == fe_last_index) fe_last_edge = core_edges;
        fe_count++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (pilot_taken) begin
      pilot_taken = 0;
      pilot_index++;
      dm_pilot_valid = 0;
      pilot_gap = urange(0, pilot_gap_max);
    end
    if (!dm_pilot_valid && pilots_on && pilot_index < pilot_count) begin
      if (pilot_gap > 0) begin
        pilot_gap--;
      end else begin
        dm_pilot_valid = 1;
        dm_pilot_data = pilot_mem[pilot_index];
      end
    end

    if (peak_refused) dm_peak_ready = 0;
    else dm_peak_ready = peak_backpressure ? (rand32() % 3 != 0) : 1'b1;

    if (fe_enable) begin
      fe_valid = 1;
      {fe_q, fe_i} = fe_mem[fe_count % fe_lines][23:0];
    end else begin
      fe_valid = 0;
    end
  end

  // SLEEP PORTS
  bit sleep_allowed = 0;
  bit trim_watch = 0;
  logic [19:0] trim_seen = 0;
  bit step_watch = 0;
  int step_code = 0;
  int step_low = 0;
  int step_high = 1023;
  int step_seen [0:3];
  int slope_model [0:15];

  always @(posedge clk_sleep) begin
    if (checks_on && !finishing) begin
      if (!rst_sleep_n && $realtime > sleep_reset_at && pre_slp_ack)
        fail("slp_ack high during rst_sleep_n");
      if (!sleep_allowed && pre_slp_ack)
        fail("slp_ack high while no sleep was requested");
      if (trim_watch && pre_slp_trim != trim_seen && !trim_allowed.exists(int'(pre_slp_trim)))
        fail($sformatf("slp_trim took %05h, which the FLL never produced", pre_slp_trim));
      if (step_watch && pre_slp_trim != trim_seen) step_check(int'(pre_slp_trim) - int'(trim_seen));
    end
    trim_seen = pre_slp_trim;
  end

  // A step between codes t and t+1 uses the segment of t both ways.
  function automatic void step_check(int change);
    int up;
    int down;
    up = slope_model[step_code >> 6];
    down = step_code > 0 ? slope_model[(step_code - 1) >> 6] : 0;
    if (change > 0 && change == up && step_code < step_high) begin
      step_seen[(step_code >> 6) == 0 ? 0 : 2]++;
      step_code++;
    end else if (change < 0 && change == -down && step_code > step_low) begin
      step_seen[((step_code - 1) >> 6) == 0 ? 1 : 3]++;
      step_code--;
    end else begin
      fail($sformatf("trim step of %0d at code %0d, slopes %0d up and %0d down", change, step_code, up, down));
    end
  endfunction

  // WATCHDOG
  task automatic watchdog();
    while ($realtime < deadline_ns) #(2000.0);
    fail("watchdog expired");
    finish_bench();
  endtask

  function automatic void extend_deadline(real nanoseconds);
    if ($realtime + nanoseconds > deadline_ns) deadline_ns = $realtime + nanoseconds;
  endfunction

  // WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
  endtask

  task automatic sleep_cycles(int count);
    repeat (count) @(posedge clk_sleep);
  endtask

  // Sleep-side waits share one process as well.
  int    wait_kind = 0;
  int    wait_value = 0;
  int    wait_limit = 0;
  string wait_what = "";
  bit    wait_pending = 0;
  bit    wait_locked = 0;

  task automatic wait_sleep(int kind, int value, int limit, string what);
    while (wait_locked) @(posedge clk_sleep);
    wait_locked = 1;
    wait_kind = kind;
    wait_value = value;
    wait_limit = limit;
    wait_what = what;
    wait_pending = 1;
    wait (!wait_pending);
    wait_locked = 0;
  endtask

  task automatic wait_server();
    int count;
    forever begin
      wait (wait_pending);
      count = 0;
      if (wait_kind == 0) begin
        while (int'(pre_slp_trim) != wait_value && count < wait_limit) begin
          @(posedge clk_sleep);
          count++;
        end
        if (int'(pre_slp_trim) != wait_value)
          fail($sformatf("%s: slp_trim %05h, expected %05h", wait_what, pre_slp_trim, wait_value));
      end else begin
        while (pre_slp_ack !== wait_value[0] && count < wait_limit) begin
          @(posedge clk_sleep);
          count++;
        end
        if (pre_slp_ack !== wait_value[0])
          fail($sformatf("%s: slp_ack still %0b after %0d sleep cycles", wait_what, pre_slp_ack, wait_limit));
      end
      wait_pending = 0;
    end
  endtask

  task automatic wait_trim(int value, int limit, string what);
    wait_sleep(0, value, limit, what);
  endtask

  task automatic wait_ack(bit value, int limit, string what);
    wait_sleep(1, int'(value), limit, what);
  endtask

  // APB MASTER
  bit apb_locked = 0;
  bit apb_aborted = 0;
  int apb_waits = 0;
  real apb_done_at = 0.0;
  int apb_timeout = 2000;
  int hook_setup = 0;
  int hook_access = 0;
  logic [31:0] config_value = CONFIG_RESET;   // what CONFIG should read

  localparam int HOOK_NONE          = 0;
  localparam int HOOK_CORE_ASSERT   = 1;
  localparam int HOOK_SLEEP_ASSERT  = 2;
  localparam int HOOK_CORE_RELEASE  = 3;
  localparam int HOOK_SLEEP_RELEASE = 4;
  localparam int HOOK_APB_RELEASE   = 5;

  // One process drives every access, so the access sequence is compiled
  // once and callers only post a request.
  bit          request_write = 0;
  logic [11:0] request_address = 0;
  logic [31:0] request_wdata = 0;
  logic [3:0]  request_strobe = 0;
  logic [2:0]  request_prot = 0;
  logic [31:0] request_rdata = 0;
  bit          request_error = 0;
  bit          request_pending = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input logic [2:0] prot,
                              output logic [31:0] rdata, output bit error);
    while (apb_locked) @(negedge clk_apb);
    apb_locked = 1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
    request_prot = prot;
    request_pending = 1;
    wait (!request_pending);
    rdata = request_rdata;
    error = request_error;
    apb_locked = 0;
  endtask

  task automatic apb_server();
    int waits;
    forever begin
      wait (request_pending);
      @(negedge clk_apb);

      // setup phase
      apb_hook(hook_setup);
      hook_setup = HOOK_NONE;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_wdata : rand32();
      apb_pstrb = request_write ? request_strobe : 4'h0;
      apb_pprot = request_prot;
      @(negedge clk_apb);

      // access phase
      apb_hook(hook_access);
      hook_access = HOOK_NONE;
      apb_penable = 1;
      waits = 0;
      apb_aborted = 0;
      forever begin
        @(posedge clk_apb);
        if (pre_pready) break;
        if (!rst_apb_n) begin
          // the host drops its access when the APB domain is reset
          apb_aborted = 1;
          break;
        end
        waits++;
        if (waits > apb_timeout) begin
          fail($sformatf("APB access to %03h never completed", request_address));
          break;
        end
      end
      request_rdata = pre_prdata;
      request_error = pre_pslverr;
      apb_waits = waits;
      apb_done_at = $realtime;

      @(negedge clk_apb);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      request_pending = 0;
    end
  endtask

  // REGISTER OPERATIONS
  // Register checks also run in one process, for the same reason.
  localparam int OP_READ   = 0;
  localparam int OP_WRITE  = 1;
  localparam int OP_ACCESS = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_POLL   = 4;

  int          op_kind = 0;
  bit          op_write = 0;
  logic [11:0] op_address = 0;
  logic [31:0] op_wdata = 0;
  logic [2:0]  op_prot = 0;
  logic [31:0] op_mask = 0;
  logic [31:0] op_value = 0;
  int          op_reads = 0;
  bit          op_error_expected = 0;
  string       op_what = "";
  logic [31:0] op_rdata = 0;
  bit          op_pending = 0;
  bit          op_locked = 0;

  task automatic reg_op(input int kind, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] prot, input logic [31:0] mask, input logic [31:0] value,
                        input int reads, input bit error_expected, input string what);
    while (op_locked) @(negedge clk_apb);
    op_locked = 1;
    op_kind = kind;
    op_write = write;
    op_address = address;
    op_wdata = wdata;
    op_prot = prot;
    op_mask = mask;
    op_value = value;
    op_reads = reads;
    op_error_expected = error_expected;
    op_what = what;
    op_pending = 1;
    wait (!op_pending);
    op_locked = 0;
  endtask

  task automatic register_server();
    logic [31:0] data;
    bit error;
    int count;
    forever begin
      wait (op_pending);
      count = 0;
      do begin
        apb_transfer(op_write, op_address, op_wdata, 4'hF, op_prot, data, error);
        count++;
      end while (op_kind == OP_POLL && (data & op_mask) !== (op_value & op_mask) && count < op_reads);

      case (op_kind)
        OP_READ, OP_EXPECT, OP_POLL:
          if (error) fail($sformatf("%s: read of %03h ended with apb_pslverr", op_what, op_address));
        OP_WRITE:
          if (error) fail($sformatf("%s: write of %08h to %03h ended with apb_pslverr", op_what, op_wdata, op_address));
        default:
          if (error !== op_error_expected)
            fail($sformatf("%s: apb_pslverr %0b, expected %0b", op_what, error, op_error_expected));
      endcase
      if ((op_kind == OP_EXPECT || op_kind == OP_POLL) && (data & op_mask) !== (op_value & op_mask))
        fail($sformatf("%s: %03h reads %08h after %0d reads, expected %08h under mask %08h",
                       op_what, op_address, data, count, op_value, op_mask));
      if (op_kind == OP_WRITE && !error && op_address == ADDR_CONFIG) config_value = op_wdata & CONFIG_MASK;
      op_rdata = data;
      op_pending = 0;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_op(OP_READ, 0, address, 0, PROT_DATA, 0, 0, 1, 0, "register read");
    data = op_rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_op(OP_WRITE, 1, address, data, PROT_DATA, 0, 0, 1, 0, "register write");
  endtask

  // Checks pslverr of one access and returns read data.
  task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input logic [2:0] prot, input bit error_expected, input string what,
                               output logic [31:0] rdata);
    reg_op(OP_ACCESS, write, address, wdata, prot, 0, 0, 1, error_expected, what);
    rdata = op_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    reg_op(OP_EXPECT, 0, address, 0, PROT_DATA, mask, value, 1, 0, what);
  endtask

  // Snapshots lag their source, so poll until the value arrives.
  task automatic reg_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int reads, input string what);
    reg_op(OP_POLL, 0, address, 0, PROT_DATA, mask, value, reads, 0, what);
  endtask

  function automatic int sleep_reads(int sleep_periods);
    return int'(sleep_periods * sleep_ns / (3.0 * apb_ns)) + 20;
  endfunction

  // RESETS
  function automatic void core_reset_on();
    rst_core_n = 0;
    core_reset_at = $realtime;
    reset_fault_seen = 0;
    core_reset_seen = 1;
    gain_check = 0;
    final_gain_check = 0;
    figure_armed = 0;
    fll_e_prev = 0;
    fll_reload_pending = 1;
    // The core copy of KI and KP after rst_core_n is not specified, so runs
    // keep CONFIG at 4 and 2 across it or write CONFIG before any pilot.
    fll_ki = 4;
    fll_kp = 2;
  endfunction

  function automatic void sleep_reset_on();
    rst_sleep_n = 0;
    sleep_reset_at = $realtime;
    for (int index = 0; index < 16; index++) slope_model[index] = 0;
    trim_allowed[TRIM_RESET] = 1;
  endfunction

  function automatic void apb_reset_on();
    rst_apb_n = 0;
    config_value = CONFIG_RESET;
  endfunction

  task automatic apb_hook(int code);
    case (code)
      HOOK_CORE_ASSERT:   core_reset_on();
      HOOK_SLEEP_ASSERT:  sleep_reset_on();
      HOOK_CORE_RELEASE:  rst_core_n = 1;
      HOOK_SLEEP_RELEASE: rst_sleep_n = 1;
      HOOK_APB_RELEASE:   rst_apb_n = 1;
      default: ;
    endcase
  endtask

  task automatic pulse_core_reset(real length);
    core_reset_on();
    #0.002;
    if (checks_on && (dm_peak_valid || dm_pilot_ready))
      fail("dm_peak_valid or dm_pilot_ready did not fall with rst_core_n");
    #(length - 0.002);
    rst_core_n = 1;
  endtask

  task automatic pulse_apb_reset(real length);
    apb_reset_on();
    #(length);
    rst_apb_n = 1;
  endtask

  task automatic pulse_sleep_reset(real length);
    sleep_reset_on();
    #0.002;
    if (checks_on && slp_ack)
      fail("slp_ack did not fall with rst_sleep_n");
    #(length - 0.002);
    rst_sleep_n = 1;
  endtask

  function automatic real core_reset_min();
    return 3.0 * sleep_ns + 0.003;
  endfunction

  function automatic real sleep_reset_min();
    return 3.0 * apb_ns + 0.003;
  endfunction

  // Waits until STATUS shows both partners out of reset.
  task automatic wait_domains(string what);
    reg_poll(ADDR_STATUS, 32'hC, 32'h0, sleep_reads(12), what);
  endtask

  // CASE DATA
  string case_name = "";
  int    case_captures = 1;

  task automatic load_case(string name);
    string folder;
    int lines;
    int pilots;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int index = 0; index < 64; index++) meta[index] = 32'hFFFF_FFFF;
    for (int index = 0; index < PERIOD_SAMPLES; index++) fe_mem[index] = 32'hFFFF_FFFF;
    for (int index = 0; index < 4096; index++) pilot_mem[index] = 32'hFFFF_FFFF;

    $readmemh({folder, "meta.hex"}, meta);
    lines = int'(meta[0]);
    case_captures = int'(meta[1]);
    pilots = int'(meta[5]);
    if (meta[0] == 32'hFFFF_FFFF || meta[6] == 32'hFFFF_FFFF || lines < 1 || lines > PERIOD_SAMPLES
        || case_captures < 1 || case_captures > 32 || pilots > 4096
        || meta[7 + case_captures - 1] == 32'hFFFF_FFFF) begin
      fail($sformatf("%smeta.hex missing or malformed", folder));
      finish_bench();
    end
    if (int'(meta[2][4:0]) + 1 != case_captures)
      fail($sformatf("%s: CONFIG %08h does not match %0d captures", name, meta[2], case_captures));

    $readmemh({folder, "fe.hex"}, fe_mem);
    if (fe_mem[lines - 1][31:24] != 8'h00 || (lines < PERIOD_SAMPLES && fe_mem[lines] != 32'hFFFF_FFFF)) begin
      fail($sformatf("%sfe.hex does not hold %0d samples", folder, lines));
      finish_bench();
    end
    if (case_captures > 1 && lines != PERIOD_SAMPLES)
      fail($sformatf("%sfe.hex holds %0d samples, not one capture period", folder, lines));
    if (case_captures == 1 && lines < CAPTURE_SAMPLES)
      fail($sformatf("%sfe.hex holds %0d samples, less than one capture", folder, lines));

    if (pilots > 0) begin
      $readmemh({folder, "pilots.hex"}, pilot_mem);
      if (pilot_mem[pilots - 1] == 32'hFFFF_FFFF || (pilots < 4096 && pilot_mem[pilots] != 32'hFFFF_FFFF)) begin
        fail($sformatf("%spilots.hex does not hold %0d pilots", folder, pilots));
        finish_bench();
      end
    end
    note($sformatf("case %s: %0d captures, %0d samples, %0d pilots, CONFIG %08h",
                   name, case_captures, lines, pilots, meta[2]));
  endtask

  // PILOTS
  task automatic make_pilots(int count, int span);
    for (int index = 0; index < count; index++) begin
      pilot_mem[index][15:0] = 16'(urange(-span, span));
      pilot_mem[index][31:16] = 16'(urange(-span, span));
    end
    pilot_count = count;
    pilot_index = 0;
  endtask

  task automatic pilots_start(int count);
    pilot_count = count;
    pilot_index = 0;
    pilot_gap = 0;
    pilots_on = 1;
  endtask

  task automatic pilots_finish(string what);
    int count;
    count = 0;
    while ((pilot_index < pilot_count || dm_pilot_valid) && count < 200000) begin
      @(posedge clk_core);
      count++;
    end
    if (pilot_index < pilot_count)
      fail($sformatf("%s: %0d of %0d pilots taken", what, pilot_index, pilot_count));
    pilots_on = 0;
  endtask

  // Sends a few random pilots and checks that the trim reaches the
  // sleep unit and the TRIM register.
  task automatic trim_probe(int count, string what);
    make_pilots(count, 3000);
    pilots_start(count);
    pilots_finish(what);
    trim_settle(what);
  endtask

  // After a reported mismatch the model follows the design, so later checks
  // report their own faults rather than this one again.
  function automatic void fll_resync();
    fll_t = int'(pre_slp_trim);
    trim_allowed[fll_t] = 1;
  endfunction

  task automatic trim_settle(string what);
    wait_trim(fll_t, 40, what);
    if (int'(pre_slp_trim) != fll_t) fll_resync();
    reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, sleep_reads(12), {what, ", TRIM register"});
  endtask

  // Writes CONFIG and waits until the word has surely reached the core.
  task automatic config_write(logic [31:0] value);
    reg_write(ADDR_CONFIG, value);
    apb_cycles(24);
    fll_ki = int'(value[19:16]);
    fll_kp = int'(value[23:20]);
  endtask

  function automatic logic [31:0] random_config();
    logic [31:0] value;
    value = CONFIG_RESET;
    value[14:9] = 6'(urange(0, 63));
    value[19:16] = 4'(urange(0, 7));
    value[23:20] = 4'(urange(0, 7));
    return value;
  endfunction

  // GAIN MODEL
  // Largest |I| or |Q| over the decimated samples of one capture, from the samples that the bench drives.
  function automatic int capture_peak(int capture, int lines);
    int peak;
    int sum_i;
    int sum_q;
    logic [31:0] line;
    peak = 0;
    for (int first = capture * PERIOD_SAMPLES; first < capture * PERIOD_SAMPLES + CAPTURE_SAMPLES; first += 8) begin
      sum_i = 0;
      sum_q = 0;
      for (int index = first; index < first + 8; index++) begin
        line = fe_mem[index % lines];
        sum_i += int'($signed(line[11:0]));
        sum_q += int'($signed(line[23:12]));
      end
      sum_i = sum_i >>> 7;
      sum_q = sum_q >>> 7;
      if (sum_i < 0) sum_i = -sum_i;
      if (sum_q < 0) sum_q = -sum_q;
      if (sum_i > peak) peak = sum_i;
      if (sum_q > peak) peak = sum_q;
    end
    return peak;
  endfunction

  // Gain during each capture of a run and after its last.
  function automatic void gain_model(logic [31:0] config_word, int captures, int lines);
    int gain;
    int peak;
    gain = int'(config_word[14:9]);
    for (int capture = 0; capture < 32; capture++) gain_expected[capture] = 6'h0;
    for (int capture = 0; capture < captures; capture++) begin
      gain_expected[capture] = 6'(gain);
      if (config_word[8]) begin
        peak = capture_peak(capture, lines);
        if (peak >= 96 && gain > 0) gain--;
        else if (peak < 32 && gain < 63) gain++;
      end
    end
    final_gain = 6'(gain);
  endfunction

  // RUNS OF A CASE
  int  run_tag = 0;
  int  peak_base = 0;
  bit  status_checks = 1;    // STATUS fields during the run
  bit  end_status_check = 1; // STATUS idle after the run
  bit  run_pilots = 0;
  bit  run_fresh = 0;
  bit  force_agc = 0;         // AGC on whatever the case says
  logic [31:0] run_config = 0;

  task automatic case_begin(string name, bit with_pilots, int gain);
    load_case(name);
    run_config = meta[2];
    if (gain >= 0 && meta[2][8]) gain = -1;
    if (gain >= 0) run_config[14:9] = 6'(gain);
    if (force_agc) run_config[8] = 1'b1;

    reg_write(ADDR_CONFIG, run_config);
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config & CONFIG_MASK, "CONFIG before START");
    reg_write(ADDR_COMMAND, 32'h1);
    reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(12), {name, ": run busy"});
    fll_ki = int'(run_config[19:16]);
    fll_kp = int'(run_config[23:20]);

    gain_model(run_config, case_captures, int'(meta[0]));
    if (run_config == meta[2])
      for (int capture = 0; capture < case_captures; capture++)
        if (gain_expected[capture] != meta[7 + capture][5:0])
          fail($sformatf("%s: bench gain model gives %0d in capture %0d, reference %0d",
                         name, gain_expected[capture], capture, meta[7 + capture][5:0]));
    fe_lines = int'(meta[0]);
    fe_captures = case_captures;
    fe_last_index = (case_captures - 1) * PERIOD_SAMPLES + CAPTURE_SAMPLES - 1;
    fe_last_edge = -1;
    fe_count = 0;
    gain_failed = -1;
    figure_cycles = -1;
    figure_armed = 1;
    peak_base = peak_count;
    extend_deadline(real'(fe_last_index + 60000) * period_ns + 400.0 * sleep_ns);
    @(negedge clk_core);
    gain_check = 1;
    final_gain_check = 1;
    fe_enable = 1;

    run_pilots = with_pilots && meta[5] > 0;
    run_fresh = fll_t == TRIM_RESET && fll_e_prev == 0 && !fll_reload_pending;
    if (run_pilots) begin
      trim_watch = 1;
      pilots_start(int'(meta[5]));
    end
  endtask

  task automatic case_end();
    logic [31:0] expected;
    logic [31:0] status;
    int last_capture;
    int count;

    // host polls STATUS until the peak is taken
    last_capture = 0;
    count = 0;
    while (peak_count == peak_base && count < 100000) begin
      reg_read(ADDR_STATUS, status);
      if (peak_count == peak_base && status_checks) begin
        if (!status[1]) fail($sformatf("%s: STATUS %08h shows no run before the peak", case_name, status));
        if (int'(status[11:7]) < last_capture || int'(status[11:7]) >= case_captures)
          fail($sformatf("%s: STATUS capture %0d after %0d", case_name, status[11:7], last_capture));
        if (int'(status[6:4]) != run_tag % 8)
          fail($sformatf("%s: STATUS tag %0d, expected %0d", case_name, status[6:4], run_tag % 8));
        last_capture = int'(status[11:7]);
      end
      apb_cycles(urange(20, 80));
      count++;
    end

    expected = meta[3] | (32'(run_tag % 8) << 29);
    if (peak_count != peak_base + 1)
      fail($sformatf("%s: %0d peak words, expected one", case_name, peak_count - peak_base));
    else if (peak_last !== expected)
      fail($sformatf("%s: peak %08h (m %0d c %0d b %0d E %0d tag %0d), expected %08h (m %0d c %0d b %0d E %0d tag %0d)",
                     case_name, peak_last, peak_last[9:0], peak_last[20:10], peak_last[23:21], peak_last[28:24],
                     peak_last[31:29], expected, expected[9:0], expected[20:10], expected[23:21], expected[28:24],
                     expected[31:29]));
    else
      note($sformatf("%s: peak %08h cell %0d bin %0d metric %0d E %0d tag %0d", case_name, peak_last,
                     peak_last[20:10], peak_last[23:21], peak_last[9:0], peak_last[28:24], peak_last[31:29]));
    run_tag++;

    if (figure_cycles < 0)
      fail($sformatf("%s: capture cycles not measured", case_name));
    else begin
      $display("FIGURE capture_cycles %0d", figure_cycles);
      if (figure_cycles > FIGURE_LIMIT)
        fail($sformatf("%s: %0d cycles from the last sample to the peak", case_name, figure_cycles));
    end

    @(negedge clk_core);
    fe_enable = 0;
    gain_check = 0;

    if (run_pilots) begin
      pilots_finish(case_name);
      if (run_fresh && fll_t != int'(meta[6]))
        fail($sformatf("%s: bench FLL model gives %05h, reference %05h", case_name, fll_t, meta[6]));
      trim_settle({case_name, ", trim after pilots"});
      if (run_fresh && int'(pre_slp_trim) != int'(meta[6]))
        fail($sformatf("%s: slp_trim %05h, reference %05h", case_name, pre_slp_trim, meta[6]));
      trim_watch = 0;
    end

    reg_poll(ADDR_PEAK, 32'hFFFF_FFFF, expected, sleep_reads(12), {case_name, ": PEAK"});
    reg_poll(ADDR_METRIC_SUM, 32'hFFFF_FFFF, meta[4] & 32'h00FF_FFFF, sleep_reads(12), {case_name, ": METRIC_SUM"});
    if (end_status_check)
      reg_poll(ADDR_STATUS, 32'h73, 32'(run_tag % 8) << 4, sleep_reads(12), {case_name, ": STATUS after the run"});
  endtask

  task automatic run_case(string name, bit with_pilots, int gain);
    case_begin(name, with_pilots, gain);
    case_end();
  endtask

  // Abandons a run that a reset has aborted.
  task automatic case_abort();
    @(negedge clk_core);
    fe_enable = 0;
    gain_check = 0;
    final_gain_check = 0;
    figure_armed = 0;
  endtask

  // SLEEP AND WAKE
  task automatic set_temp(int code);
    @(negedge clk_sleep);
    slp_temp = 10'(code);
  endtask

  task automatic set_sleep_request(bit value);
    @(negedge clk_sleep);
    if (value) sleep_allowed = 1;
    slp_req = value;
  endtask

  logic [31:0] slope_last = 0;
  bit          slope_unsettled = 0;

  task automatic slope_write(int index, int value);
    slope_last = (32'(index) << 16) | (32'(value) & 32'hFFF);
    reg_write(ADDR_SLOPE, slope_last);
    slope_model[index] = value;
    slope_unsettled = 1;
  endtask

  // The time a SLOPE word takes to reach the sleep unit is not specified,
  // but a SLOPE write is held until the previous one has arrived. Writing
  // the last word again therefore settles the table without changing it.
  task automatic slope_settle();
    if (slope_unsettled) reg_write(ADDR_SLOPE, slope_last);
    slope_unsettled = 0;
  endtask

  // Trim after stepping from one code to another with the bench's table.
  function automatic int corrected_trim(int trim, int from, int to);
    int value;
    value = trim;
    for (int code = from; code < to; code++) value = clamp_trim(value + slope_model[code >> 6]);
    for (int code = from; code > to; code--) value = clamp_trim(value - slope_model[(code - 1) >> 6]);
    return value;
  endfunction

  // Requests sleep and checks the final trim at slp_ack.
  task automatic sleep_enter(string what);
    slope_settle();
    trim_watch = 0;
    set_sleep_request(1);
    wait_ack(1, 200, {what, ", sleep entry"});
    pilot_forbidden = 1;
    if (int'(pre_slp_trim) != fll_t) begin
      fail($sformatf("%s: slp_trim %05h at sleep entry, FLL T %05h", what, pre_slp_trim, fll_t));
      fll_resync();
    end
  endtask

  // Wakes the core; the FLL must then hold the expected trim.
  task automatic sleep_leave(int trim, string what);
    set_sleep_request(0);
    fll_t = trim;
    trim_allow_only(trim);
    pilot_forbidden = 0;
    wait_ack(0, 200, {what, ", wake"});
    sleep_allowed = 0;
    wait_trim(trim, 40, {what, ", trim after wake"});
  endtask

  // A code whose step up stays inside its own segment.
  function automatic int probe_code();
    return (int'(slp_temp) & ~63) + 10;
  endfunction

  // One sleep with a step of one code and back; returns the step size.
  task automatic slope_probe(int code, output int change, input string what);
    int base;
    set_temp(code);
    sleep_cycles(2);
    sleep_enter(what);
    base = int'(pre_slp_trim);
    set_temp(code + 1);
    sleep_cycles(6);
    change = int'(pre_slp_trim) - base;
    set_temp(code);
    sleep_cycles(6);
    if (int'(pre_slp_trim) != base)
      fail($sformatf("%s: trim %05h after the step back, expected %05h", what, pre_slp_trim, base));
    sleep_leave(base, what);
  endtask

  // BRING-UP
  int lanes = 0;

  task automatic bring_up();
    logic [31:0] data;
    int order;
    slp_temp = 10'(urange(100, 900));
    #1.0;
    rst_core_n = 0;
    rst_apb_n = 0;
    rst_sleep_n = 0;
    #(4.0 * sleep_ns + rrange(0.0, sleep_ns));
    checks_on = 1;
    if (dm_peak_valid || dm_pilot_ready || slp_ack)
      fail("dm_peak_valid, dm_pilot_ready or slp_ack high in reset");

    // release in random order
    order = urange(0, 5);
    for (int step = 0; step < 3; step++) begin
      int which;
      which = (order + step * (1 + order % 2)) % 3;
      case (which)
        0: rst_core_n = 1;
        1: rst_apb_n = 1;
        default: rst_sleep_n = 1;
      endcase
      #(rrange(0.0, sleep_ns));
    end
    rst_core_n = 1;
    rst_apb_n = 1;
    rst_sleep_n = 1;
    apb_cycles(4);

    wait_domains("bring-up");
    reg_poll(ADDR_TRIM, 32'h0010_0000, 32'h0010_0000, sleep_reads(20), "first trim");
    reg_expect(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | TRIM_RESET, "TRIM after bring-up");
    if (int'(slp_trim) != TRIM_RESET) fail($sformatf("slp_trim %05h after bring-up", slp_trim));
    reg_poll(ADDR_STATUS, 32'h1000, 32'h1000, 20, "STATUS trim valid");

    reg_read(ADDR_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] != 24'h4241_01 || lanes < 4 || lanes > 7)
      fail($sformatf("ID reads %08h", data));
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
    reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "COMMAND reset value");
    reg_expect(ADDR_STATUS, 32'h0000_0FFF, 32'h0, "STATUS after bring-up");
    reg_expect(ADDR_PEAK, 32'hFFFF_FFFF, 32'h0, "PEAK reset value");
    reg_expect(ADDR_METRIC_SUM, 32'hFFFF_FFFF, 32'h0, "METRIC_SUM reset value");
    reg_poll(ADDR_TEMP, 32'h3FF, 32'(slp_temp), sleep_reads(6), "TEMP");

    fll_t = TRIM_RESET;
    fll_e_prev = 0;
    fll_ki = 4;
    fll_kp = 2;
    fll_reload_pending = 0;
    trim_allow_only(TRIM_RESET);
    trim_seen = slp_trim;
    config_value = CONFIG_RESET;
    run_tag = 0;
    note($sformatf("bring-up done, %0d lanes", lanes));
  endtask

  // CLOCK STOPS
  int stops_done = 0;

  task automatic stop_clock(bit apb, int count, real span);
    for (int index = 0; index < count; index++) begin
      #(rrange(0.3, 1.7) * span / count);
      @(posedge clk_sleep);
      #(rrange(0.0, sleep_ns));
      if (apb) apb_hold = 1;
      else core_hold = 1;
      #(rrange(0.05, 3.0) * sleep_ns);
      if (apb) apb_hold = 0;
      else core_hold = 0;
      stops_done++;
    end
  endtask

  // TESTS
  task automatic test_workload();
    peak_backpressure = 1;
    run_case("workload", 1, -1);
  endtask

  task automatic test_stops();
    real span;
    peak_backpressure = 1;
    span = real'(PERIOD_SAMPLES + CAPTURE_SAMPLES) * period_ns;
    fork
      stop_clock(0, 20, span);
      stop_clock(1, 20, span);
    join_none
    run_case("workload", 1, -1);
    while (stops_done < 40) sleep_cycles(1);
    note($sformatf("%0d clock stops done", stops_done));
  endtask

  task automatic test_single();
    peak_backpressure = 1;
    run_case("single", 1, -1);
    run_case("single", 0, urange(0, 63));
  endtask

  task automatic test_runs32();
    peak_backpressure = 0;
    run_case("runs32", 1, -1);
  endtask

  task automatic test_bins();
    string names [3];
    names[0] = "bin_p30";
    names[1] = "bin_m30";
    names[2] = "half_sample";
    peak_backpressure = 1;
    for (int index = 0; index < 3; index++) begin
      run_case(names[index], index == 0, -1);
      if (index == 0 && int'(peak_last[23:21]) != lanes - 1)
        fail($sformatf("bin_p30: bin %0d, expected %0d", peak_last[23:21], lanes - 1));
      if (index == 1 && peak_last[23:21] != 3'd0)
        fail($sformatf("bin_m30: bin %0d, expected 0", peak_last[23:21]));
    end
  endtask

  task automatic test_agc();
    peak_backpressure = 1;
    case_begin("agc", 1, -1);
    pilot_gap_max = 40;

    // sleep reset while pilots flow
    while (pilot_index < pilot_count / 3) core_cycles(8);
    sleep_reset_on();
    reg_expect(ADDR_STATUS, 32'h8, 32'h8, "agc: STATUS during sleep reset");
    sleep_cycles(2);
    #(rrange(0.0, sleep_ns));
    rst_sleep_n = 1;
    note("agc: rst_sleep_n released");
    if (pilot_index >= pilot_count) fail("agc: pilots ended before the sleep reset");
    case_end();
    trim_settle("agc: trim after sleep reset");

    // a capture peak between the thresholds leaves the gain where it is
    force_agc = 1;
    case_begin("single", 0, urange(1, 62));
    force_agc = 0;
    if (final_gain != gain_expected[0]) fail("bench: the single case's capture peak is no longer between the thresholds");
    case_end();

    // no further capture while the peak word waits a whole capture period
    note("agc: peak word refused past a further capture window");
    case_begin("workload", 0, -1);
    peak_refused = 1;
    while (fe_count < 2 * PERIOD_SAMPLES + CAPTURE_SAMPLES + 64) core_cycles(64);
    if (!dm_peak_valid || peak_count != peak_base) fail("agc: no peak word waiting at the end of the refusal");
    peak_refused = 0;
    case_end();
  endtask

  task automatic test_dither();
    int entry;
    int target;
    int change;
    bit waited;
    for (int index = 0; index < 16; index++) slope_write(index, urange(1, 900) * (urange(0, 1) ? 1 : -1));

    // back-to-back SLOPE writes wait for the previous one
    slope_write(0, 10);
    waited = 0;
    slope_write(1, 12);
    if (apb_waits > 0) waited = 1;
    slope_write(2, 7);
    if (apb_waits > 0) waited = 1;
    if (!waited) fail("back-to-back SLOPE writes saw no wait states");

    trim_watch = 1;
    trim_probe(24, "dither: pilots");
    set_temp(60);
    sleep_cycles(3);
    sleep_enter("dither");
    entry = int'(pre_slp_trim);

    step_code = 60;
    step_low = 52;
    step_high = 76;
    for (int index = 0; index < 4; index++) step_seen[index] = 0;
    trim_seen = pre_slp_trim;
    step_watch = 1;
    for (int round = 0; round < 80; round++) begin
      target = urange(55, 72);
      if (round % 4 == 0) target = 63 + urange(0, 1);
      set_temp(target);
      sleep_cycles(urange(1, 9));
    end
    set_temp(60);
    sleep_cycles(25);
    step_watch = 0;
    if (step_code != 60) fail($sformatf("dither: temperature reference at %0d, expected 60", step_code));
    if (int'(pre_slp_trim) != entry)
      fail($sformatf("dither: trim %05h after return to code 60, %05h at sleep entry", pre_slp_trim, entry));
    for (int index = 0; index < 4; index++)
      if (step_seen[index] == 0) fail($sformatf("dither: no step of kind %0d seen", index));
    note($sformatf("dither: steps up/down %0d/%0d in segment 0, %0d/%0d in segment 1",
                   step_seen[0], step_seen[1], step_seen[2], step_seen[3]));
    reg_poll(ADDR_TEMP, 32'h3FF, 32'd60, sleep_reads(4), "dither: TEMP");
    reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | entry, sleep_reads(6), "dither: TRIM");

    // a step across the boundary and a step inside segment 1
    sleep_leave(entry, "dither");
    slope_probe(63, change, "dither: step 63 to 64");
    if (change != 10) fail($sformatf("dither: step 63 to 64 of %0d, expected 10", change));
    slope_probe(64, change, "dither: step 64 to 65");
    if (change != 12) fail($sformatf("dither: step 64 to 65 of %0d, expected 12", change));
    trim_watch = 1;
    trim_probe(8, "dither: pilots after wake");
  endtask

  task automatic test_slow_sleep();
    int entry;
    int corrected;
    int gain;
    int temperature;
    logic [31:0] status;
    real wake_at;
    real gain_at;
    real ack_at;

    temperature = int'(slp_temp);
    slope_write((temperature + 5) >> 6, urange(20, 400));
    slope_write(temperature >> 6, urange(20, 400));
    trim_watch = 1;
    trim_probe(12, "slow_sleep: pilots");

    // pilots keep coming across the sleep
    make_pilots(600, 3000);
    pilot_gap_max = 200;
    pilots_start(600);
    sleep_enter("slow_sleep");
    entry = int'(pre_slp_trim);
    if (fll_t != entry) fail("slow_sleep: entry trim differs from the FLL");

    // START while parked stays pending
    load_case("single");
    gain = (int'(fe_gain) + 17) % 64;
    run_config = meta[2];
    run_config[14:9] = 6'(gain);
    reg_write(ADDR_CONFIG, run_config);
    reg_write(ADDR_COMMAND, 32'h1);
    sleep_cycles(3);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "slow_sleep: START pending while parked");
    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "slow_sleep: COMMAND pending while parked");
    if (int'(fe_gain) == gain) fail("slow_sleep: fe_gain took the new GAIN while parked");

    set_temp(temperature + 5);
    sleep_cycles(9);
    corrected = corrected_trim(entry, temperature, temperature + 5);
    if (int'(pre_slp_trim) != corrected)
      fail($sformatf("slow_sleep: trim %05h after the temperature steps, expected %05h", pre_slp_trim, corrected));
    reg_poll(ADDR_TEMP, 32'h3FF, 32'(temperature + 5), sleep_reads(4), "slow_sleep: TEMP");

    // wake: core first, then slp_ack
    set_sleep_request(0);
    wake_at = $realtime;
    // the CONFIG written while parked reaches the core with the wake, ahead of the reload and any pilot
    fll_ki = int'(run_config[19:16]);
    fll_kp = int'(run_config[23:20]);
    fll_t = corrected;
    trim_allow_only(corrected);
    pilot_forbidden = 0;
    gain_at = -1.0;
    ack_at = -1.0;
    while ((gain_at < 0.0 || ack_at < 0.0) && $realtime - wake_at < 12.0 * sleep_ns) begin
      @(posedge clk_core);
      if (gain_at < 0.0 && int'(fe_gain) == gain) gain_at = $realtime;
      if (ack_at < 0.0 && !slp_ack) ack_at = $realtime;
    end
    if (gain_at < 0.0) fail("slow_sleep: pending START never ran after the wake");
    if (ack_at < 0.0) fail("slow_sleep: slp_ack never fell after the wake");
    if (gain_at >= 0.0 && ack_at >= 0.0 && ack_at < gain_at)
      fail("slow_sleep: slp_ack fell before the core was running");
    if (gain_at - wake_at > 4.0 * sleep_ns)
      fail($sformatf("slow_sleep: core ran %0.0f ns after slp_req fell", gain_at - wake_at));
    sleep_allowed = 0;
    wait_trim(corrected, 4, "slow_sleep: trim after wake");
    trim_watch = 1;

    // the pending START runs
    reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "slow_sleep: run after the wake");
    for (int capture = 0; capture < 32; capture++) gain_expected[capture] = 6'(gain);
    fe_lines = int'(meta[0]);
    fe_captures = case_captures;
    fe_last_index = CAPTURE_SAMPLES - 1;
    fe_last_edge = -1;
    fe_count = 0;
    gain_failed = -1;
    figure_cycles = -1;
    figure_armed = 1;
    peak_base = peak_count;
    run_pilots = 0;
    extend_deadline(real'(CAPTURE_SAMPLES + 60000) * period_ns + 200.0 * sleep_ns);
    @(negedge clk_core);
    gain_check = 1;
    fe_enable = 1;
    case_end();
    pilots_finish("slow_sleep: pilots");
    trim_settle("slow_sleep: trim after pilots");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] peak_before;
    logic [31:0] sum_before;
    int change;
    int entry;
    int corrected;
    int temperature;

    peak_backpressure = 1;
    run_case("single", 0, -1);
    config_write(CONFIG_RESET);

    // core reset during a capture with pilots
    note("resets: rst_core_n during a capture");
    case_begin("single", 0, -1);
    run_config[19:16] = 4'd4;
    run_config[23:20] = 4'd2;
    config_write(run_config);
    trim_watch = 1;
    make_pilots(400, 3000);
    pilot_gap_max = 60;
    pilots_start(400);
    change = urange(3000, 9000);
    while (fe_count < change) core_cycles(64);
    reg_read(ADDR_PEAK, peak_before);
    reg_read(ADDR_METRIC_SUM, sum_before);
    core_reset_on();
    reg_poll(ADDR_STATUS, 32'h4, 32'h4, 20, "resets: STATUS core in reset");
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, run_config & CONFIG_MASK, "resets: CONFIG during rst_core_n");
    reg_expect(ADDR_PEAK, 32'hFFFF_FFFF, peak_before, "resets: PEAK during rst_core_n");
    reg_expect(ADDR_METRIC_SUM, 32'hFFFF_FFFF, sum_before, "resets: METRIC_SUM during rst_core_n");
    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "resets: START during rst_core_n", data);
    reg_expect(ADDR_COMMAND, 32'h1, 32'h0, "resets: no start pending");
    #(core_reset_min());
    @(negedge clk_core);
    rst_core_n = 1;   // a pilot is offered in the first cycle after
    if (!dm_pilot_valid) fail("bench: no pilot offered at the end of rst_core_n");
    if (pilot_index >= pilot_count - 20) fail("bench: pilots ended before rst_core_n");
    case_abort();
    run_tag = 0;
    wait_domains("resets: after rst_core_n");
    pilots_finish("resets: pilots after rst_core_n");
    pilot_gap_max = 7;
    trim_settle("resets: trim after rst_core_n");
    reg_poll(ADDR_STATUS, 32'h3, 32'h0, sleep_reads(6), "resets: run aborted");
    run_case("single", 0, urange(0, 63));

    // core reset during a pass
    note("resets: rst_core_n during a pass");
    case_begin("single", 0, -1);
    while (fe_count < CAPTURE_SAMPLES + urange(100, 4000)) core_cycles(16);
    if (peak_count != peak_base) fail("resets: peak before the reset");
    pulse_core_reset(core_reset_min() + rrange(0.0, sleep_ns));
    case_abort();
    run_tag = 0;
    wait_domains("resets: after the pass reset");
    core_cycles(6000);
    if (peak_count != peak_base) fail("resets: aborted run still gave a peak");
    run_case("single", 0, -1);

    // APB reset during accesses while a run goes on
    note("resets: rst_apb_n during APB accesses");
    config_write(CONFIG_RESET);
    case_begin("single", 0, -1);
    run_config[19:16] = 4'd6;
    run_config[23:20] = 4'd3;
    config_write(run_config);
    fork
      begin
        logic [31:0] unused;
        bit error;
        for (int index = 0; index < 6; index++)
          apb_transfer(index % 2, index % 2 ? ADDR_CONFIG : ADDR_STATUS, run_config, 4'hF, PROT_DATA, unused, error);
      end
      begin
        apb_cycles(urange(3, 12));
        #(rrange(0.0, apb_ns));
        apb_reset_on();
      end
    join
    #(core_reset_min());
    hook_setup = HOOK_APB_RELEASE;
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "resets: CONFIG in the first cycle after rst_apb_n");
    if (rst_apb_n !== 1'b1) fail("bench: rst_apb_n not released by the read");
    reg_read(ADDR_PEAK, data);
    if (data != 0 && data != peak_last) fail($sformatf("resets: PEAK %08h after rst_apb_n", data));
    fll_ki = 4;
    fll_kp = 2;
    apb_cycles(24);
    trim_watch = 1;
    make_pilots(40, 3000);
    pilots_start(40);

    // snapshots need not be resent after rst_apb_n until their source changes
    status_checks = 0;
    case_end();
    status_checks = 1;
    pilots_finish("resets: pilots after rst_apb_n");
    trim_settle("resets: trim after rst_apb_n, KI and KP from reset");

    // sleep reset while pilots flow, then slp_req in the first cycle after
    note("resets: rst_sleep_n during pilots");
    make_pilots(300, 3000);
    pilot_gap_max = 20;
    pilots_start(300);
    core_cycles(200);
    sleep_reset_on();
    sleep_cycles(1);
    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 1, "resets: TRIM read during rst_sleep_n", data);
    expect_access(1, ADDR_SLOPE, 32'h0003_0010, PROT_DATA, 1, "resets: SLOPE write during rst_sleep_n", data);
    reg_expect(ADDR_STATUS, 32'h8, 32'h8, "resets: STATUS sleep in reset");
    sleep_cycles(1);
    @(negedge clk_sleep);
    trim_watch = 0;
    sleep_allowed = 1;
    rst_sleep_n = 1;
    slp_req = 1;        // a change in the first sleep cycle after
    wait_ack(1, 200, "resets: sleep after rst_sleep_n");
    pilot_forbidden = 1;
    if (int'(pre_slp_trim) != fll_t) begin
      fail($sformatf("resets: slp_trim %05h at sleep after rst_sleep_n, FLL T %05h", pre_slp_trim, fll_t));
      fll_resync();
    end
    entry = fll_t;
    temperature = int'(slp_temp);
    set_temp(temperature + 3);
    sleep_cycles(6);
    if (int'(pre_slp_trim) != entry) fail("resets: slopes survived rst_sleep_n");
    set_temp(temperature);
    sleep_cycles(6);
    sleep_leave(entry, "resets: wake after rst_sleep_n");
    pilot_faults = 0;
    pilots_finish("resets: pilots across rst_sleep_n");
    trim_settle("resets: trim after rst_sleep_n");
    pilot_gap_max = 7;

    // sleep reset while parked
    note("resets: rst_sleep_n while parked");
    temperature = int'(slp_temp);
    slope_write(temperature >> 6, 37);
    slope_write((temperature + 2) >> 6, 41);
    sleep_enter("resets: sleep before rst_sleep_n");
    entry = fll_t;
    set_temp(temperature + 2);
    sleep_cycles(6);
    corrected = corrected_trim(entry, temperature, temperature + 2);
    if (int'(pre_slp_trim) != corrected)
      fail($sformatf("resets: trim %05h after steps from code %0d to %0d, expected %05h",
                     pre_slp_trim, temperature, temperature + 2, corrected));
    pulse_sleep_reset(2.0 * sleep_ns + rrange(0.0, sleep_ns));
    wait_ack(1, 40, "resets: asleep again after rst_sleep_n");
    set_temp(temperature);
    sleep_cycles(4);
    sleep_leave(entry, "resets: wake after rst_sleep_n while parked");
    trim_watch = 1;
    trim_probe(8, "resets: pilots after the parked sleep reset");

    // core and APB resets while parked
    note("resets: rst_core_n and rst_apb_n while parked");
    config_write(CONFIG_RESET);
    temperature = int'(slp_temp);
    slope_write(temperature >> 6, 29);
    slope_write((temperature + 3) >> 6, 33);
    sleep_enter("resets: sleep before rst_core_n");
    entry = fll_t;
    set_temp(temperature + 3);
    pulse_core_reset(core_reset_min() + rrange(0.0, sleep_ns));
    if (!slp_ack) fail("resets: slp_ack fell with rst_core_n while parked");
    pulse_apb_reset(core_reset_min());
    apb_cycles(4);
    if (!slp_ack) fail("resets: slp_ack fell with rst_apb_n while parked");
    sleep_cycles(8);
    corrected = corrected_trim(entry, temperature, temperature + 3);
    if (int'(pre_slp_trim) != corrected)
      fail($sformatf("resets: trim %05h while parked after resets, expected %05h from %05h, codes %0d to %0d",
                     pre_slp_trim, corrected, entry, temperature, temperature + 3));
    run_tag = 0;
    sleep_leave(corrected, "resets: wake after rst_core_n while parked");
    fll_e_prev = 0;
    fll_reload_pending = 0;
    trim_watch = 1;
    trim_probe(8, "resets: pilots after the parked core reset");
    run_case("single", 0, -1);
  endtask

  // One reset of minimum length and a check that every link works after it.
  // kind: 0 core, 1 APB, 2 sleep, 3 all three
  task automatic min_pulse(int kind);
    case (kind)
      0: pulse_core_reset(core_reset_min());
      1: pulse_apb_reset(core_reset_min());
      2: pulse_sleep_reset(sleep_reset_min());
      default: begin
        core_reset_on();
        apb_reset_on();
        sleep_reset_on();
        fll_t = TRIM_RESET;
        #(sleep_reset_min());
        rst_sleep_n = 1;
        #(core_reset_min() - sleep_reset_min());
        rst_core_n = 1;
        rst_apb_n = 1;
      end
    endcase
  endtask

  task automatic min_recover(int kind, string what);
    apb_cycles(4);
    wait_domains(what);
    if (kind == 1 || kind == 3) begin
      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, {what, ", CONFIG"});
      fll_ki = 4;
      fll_kp = 2;
    end
    if (kind == 3) begin
      wait_trim(TRIM_RESET, 40, {what, ", own trim after all resets"});
      trim_allow_only(TRIM_RESET);
    end
    if (kind == 0 || kind == 3) begin
      sleep_cycles(8);
      if (!trim_allowed.exists(int'(pre_slp_trim)))
        fail($sformatf("%s: slp_trim %05h after rst_core_n", what, pre_slp_trim));
      fll_t = int'(pre_slp_trim);
      fll_reload_pending = 0;
      config_write(random_config());
    end
    if (kind == 2) wait_trim(fll_t, 40, {what, ", trim resent"});
    if (kind == 1) begin
      apb_cycles(24);
      trim_probe(2, {what, ", CONFIG resent"});
      config_write(random_config());
    end
    trim_probe(2, what);
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] unused;
    int offset;
    int kind;
    int change;
    int old_slope;
    int new_slope;
    int code;
    bit error;

    scan_on = 1;
    trim_watch = 1;
    trim_probe(4, "reset_min: pilots");

    // CONFIG transfer
    for (int step = 0; step < 16; step++) begin
      kind = step % 2;
      offset = step / 2;
      sleep_cycles(urange(0, 2));
      #(rrange(0.0, sleep_ns));
      value = random_config();
      reg_write(ADDR_CONFIG, value);
      apb_cycles(offset);
      #(rrange(0.0, apb_ns));
      min_pulse(kind);
      min_recover(kind, $sformatf("reset_min: CONFIG transfer, reset %0d at %0d", kind, offset));
    end

    // trim transfer
    for (int step = 0; step < 20; step++) begin
      int delay;
      kind = step % 2 == 0 ? 0 : 2;
      delay = step < 12 ? step / 2 : 6 + (step - 12) * 11;
      make_pilots(1, 3000);
      pilots_start(1);
      while (pilot_index < 1) @(posedge clk_core);
      pilots_on = 0;
      core_cycles(delay);
      #(rrange(0.0, period_ns));
      min_pulse(kind);
      min_recover(kind, $sformatf("reset_min: trim transfer, reset %0d at %0d", kind, delay));
    end

    // SLOPE transfer
    code = probe_code();
    slope_write(code >> 6, 11);
    for (int step = 0; step < 12; step++) begin
      kind = step % 2 == 0 ? 1 : 2;
      offset = (step / 2) * 5;
      old_slope = slope_model[code >> 6];
      new_slope = urange(20, 300);
      reg_write(ADDR_SLOPE, (32'(code >> 6) << 16) | 32'(new_slope));
      slope_last = (32'(code >> 6) << 16) | 32'(new_slope);
      apb_cycles(offset);
      #(rrange(0.0, apb_ns));
      min_pulse(kind);
      min_recover(kind, $sformatf("reset_min: SLOPE transfer, reset %0d at %0d", kind, offset));
      slope_probe(code, change, "reset_min: slope after the reset");
      if (change != new_slope && change != (kind == 2 ? 0 : old_slope))
        fail($sformatf("reset_min: SLOPE step of %0d after reset %0d, written %0d, before %0d",
                       change, kind, new_slope, old_slope));
      slope_model[code >> 6] = change;
      slope_last = (32'(code >> 6) << 16) | 32'(change);
      new_slope = urange(20, 300);
      slope_write(code >> 6, new_slope);
      slope_probe(code, change, "reset_min: next SLOPE write");
      if (change != new_slope) fail($sformatf("reset_min: SLOPE step of %0d, written %0d", change, new_slope));
    end

    // all three together
    for (int step = 0; step < 3; step++) begin
      sleep_cycles(urange(0, 3));
      #(rrange(0.0, sleep_ns));
      if (step == 1) begin
        make_pilots(1, 3000);
        pilots_start(1);
        while (pilot_index < 1) @(posedge clk_core);
        core_cycles(urange(0, 40));
      end
      if (step == 2) begin
        apb_transfer(1, ADDR_CONFIG, random_config(), 4'hF, PROT_DATA, unused, error);
        apb_cycles(urange(0, 6));
      end
      min_pulse(3);
      run_tag = 0;
      min_recover(3, $sformatf("reset_min: all resets, round %0d", step));
    end

    // sleep resets under a steady pilot stream
    // With the core running and slp_req low the rebuilt sleep unit only
    // raises run. The gate must not move and the pilots must not stall.
    note("reset_min: rst_sleep_n with the core running");
    make_pilots(4000, 3000);
    pilot_gap_max = 0;
    pilots_start(4000);
    core_cycles(8);
    pilot_stall_max = 0;
    pilot_steady = 1;
    for (int step = 0; step < 4; step++) begin
      sleep_cycles(urange(1, 3));
      #(rrange(0.0, sleep_ns));
      pulse_sleep_reset(step == 0 ? sleep_reset_min() : rrange(sleep_reset_min(), 2.0 * sleep_ns));
      sleep_cycles(10);
      reg_expect(ADDR_STATUS, 32'hF, 32'h0,
                 $sformatf("reset_min: STATUS after rst_sleep_n %0d with the core running", step));
      if (pilot_index >= pilot_count) fail("reset_min: steady pilots ran out");
    end
    pilot_steady = 0;
    note($sformatf("reset_min: longest pilot gap %0d cycles over %0d pilots", pilot_stall_max, pilot_index));
    pilot_count = pilot_index + 1;
    pilots_finish("reset_min: steady pilots");
    pilot_gap_max = 7;
    trim_settle("reset_min: trim after the steady pilots");

    // a run with a fresh CONFIG
    peak_backpressure = 1;
    run_case("single", 0, urange(0, 63));
  endtask

  task automatic test_stopped_partner();
    logic [31:0] status;
    logic [31:0] value;
    int rounds;

    peak_backpressure = 1;
    trim_watch = 1;
    trim_probe(4, "stopped_partner: pilots");

    // rst_core_n while clk_apb is stopped, status transfer done or in flight
    for (int round = 0; round < 4; round++) begin
      load_case("single");
      run_config = meta[2];
      reg_write(ADDR_CONFIG, run_config);
      reg_write(ADDR_COMMAND, 32'h1);
      if (round < 2) reg_poll(ADDR_STATUS, 32'h2, 32'h2, sleep_reads(6), "stopped_partner: run busy");
      else apb_cycles(urange(0, 6));
      @(negedge clk_apb);
      apb_hold = 1;
      #(rrange(0.0, sleep_ns));
      pulse_core_reset(core_reset_min() + rrange(0.0, sleep_ns));
      #(rrange(1.0, 3.0) * sleep_ns);
      apb_hold = 0;
      run_tag = 0;

      // a START still in flight may run once; the next status must arrive
      reg_poll(ADDR_STATUS, 32'h4, 32'h0, sleep_reads(12), "stopped_partner: core out of reset");
      sleep_cycles(6);
      reg_read(ADDR_STATUS, status);
      if (status[1] || status[0]) begin
        note("stopped_partner: START resent after the core reset");
        reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "stopped_partner: resent run");
        fe_lines = int'(meta[0]);
        fe_captures = case_captures;
        fe_last_index = CAPTURE_SAMPLES - 1;
        fe_last_edge = -1;
        fe_count = 0;
        gain_failed = -1;
        for (int capture = 0; capture < 32; capture++) gain_expected[capture] = meta[7][5:0];
        figure_cycles = -1;
        figure_armed = 1;
        peak_base = peak_count;
        run_pilots = 0;
        extend_deadline(real'(CAPTURE_SAMPLES + 60000) * period_ns + 200.0 * sleep_ns);
        @(negedge clk_core);
        gain_check = 1;
        fe_enable = 1;
        case_end();
      end else begin
        run_case("single", 0, urange(0, 63));
      end
      config_write(CONFIG_RESET);
      trim_probe(2, "stopped_partner: trim after the core reset");
    end

    // rst_apb_n while clk_core is stopped, CONFIG transfer done or in flight
    for (int round = 0; round < 4; round++) begin
      value = random_config();
      value[19:16] = 4'd7;
      value[23:20] = 4'd6;
      if (round < 2) config_write(value);
      else begin
        reg_write(ADDR_CONFIG, value);
        apb_cycles(urange(0, 3));
      end
      @(negedge clk_core);
      core_hold = 1;
      #(rrange(0.0, sleep_ns));
      pulse_apb_reset(core_reset_min() + rrange(0.0, sleep_ns));
      #(rrange(1.0, 3.0) * sleep_ns);
      core_hold = 0;
      fll_ki = 4;
      fll_kp = 2;
      apb_cycles(30);
      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "stopped_partner: CONFIG after rst_apb_n");
      trim_probe(3, "stopped_partner: CONFIG resent to the core");
    end
    run_case("single", 0, urange(0, 63));

    // rst_sleep_n while clk_apb is stopped: TRIM snapshot must follow
    for (int round = 0; round < 2; round++) begin
      make_pilots(1, 3000);
      pilots_start(1);
      pilots_finish("stopped_partner: pilot");
      if (round == 0) trim_settle("stopped_partner: trim before sleep reset");
      @(negedge clk_apb);
      apb_hold = 1;
      pulse_sleep_reset(sleep_reset_min() + rrange(0.0, sleep_ns));
      #(rrange(1.0, 3.0) * sleep_ns);
      apb_hold = 0;
      wait_domains("stopped_partner: sleep out of reset");
      trim_settle("stopped_partner: TRIM after sleep reset with APB stopped");
    end

    // rst_sleep_n while clk_core is stopped: trim must be resent
    for (int round = 0; round < 2; round++) begin
      make_pilots(1, 3000);
      pilots_start(1);
      pilots_finish("stopped_partner: pilot");
      if (round == 0) trim_settle("stopped_partner: trim before sleep reset");
      else core_cycles(urange(0, 20));
      @(negedge clk_core);
      core_hold = 1;
      pulse_sleep_reset(sleep_reset_min() + rrange(0.0, sleep_ns));
      #(rrange(1.0, 3.0) * sleep_ns);
      core_hold = 0;
      wait_domains("stopped_partner: sleep out of reset");
      trim_settle("stopped_partner: trim after sleep reset with the core stopped");
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] start_word;
    int change;
    int code;
    bit error;
    real held_reset_at;

    scan_on = 1;
    peak_backpressure = 1;
    held_reset_at = 0.0;

    // address and protection errors
    note("apb_reset: plain error cases");
    config_write(32'h0031_24C2);
    expect_access(0, 12'h024, 0, PROT_DATA, 1, "read of 0x024", data);
    expect_access(1, 12'h024, 32'h1, PROT_DATA, 1, "write of 0x024", data);
    expect_access(0, 12'h100, 0, PROT_DATA, 1, "read of 0x100", data);
    expect_access(0, 12'hFFC, 0, PROT_DATA, 1, "read of 0xFFC", data);
    expect_access(0, 12'h005, 0, PROT_DATA, 1, "read of 0x005", data);
    expect_access(0, 12'h006, 0, PROT_DATA, 1, "read of 0x006", data);
    expect_access(1, 12'h007, 32'h0, PROT_DATA, 1, "write of 0x007", data);
    expect_access(1, 12'h005, 32'h0, PROT_DATA, 1, "write of 0x005", data);
    expect_access(0, ADDR_CONFIG, 0, 3'b101, 1, "instruction read", data);
    expect_access(1, ADDR_CONFIG, 32'h0, 3'b101, 1, "instruction write", data);
    expect_access(1, ADDR_CONFIG, 32'h0, 3'b000, 1, "unprivileged CONFIG write", data);
    expect_access(1, ADDR_CONFIG, 32'h0, 3'b010, 1, "unprivileged non-secure CONFIG write", data);
    expect_access(0, ADDR_CONFIG, 0, 3'b000, 0, "unprivileged read", data);
    expect_access(0, ADDR_CONFIG, 0, 3'b011, 0, "non-secure read", data);
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0031_24C2, "CONFIG after refused writes");
    expect_access(1, ADDR_CONFIG, 32'h0024_5083, 3'b011, 0, "non-secure CONFIG write", data);
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0024_5083, "CONFIG after a non-secure write");
    config_value = 32'h0024_5083;
    expect_access(1, ADDR_COMMAND, 32'h1, 3'b011, 1, "non-secure START", data);
    code = probe_code();
    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd55, 3'b011, 1, "non-secure SLOPE write", data);
    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd56, 3'b000, 1, "unprivileged SLOPE write", data);
    expect_access(0, ADDR_SLOPE, 0, PROT_DATA, 1, "SLOPE read", data);
    reg_read(ADDR_ID, previous);
    expect_access(1, ADDR_ID, 32'h0, PROT_DATA, 1, "write to ID", data);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, previous, "ID after a refused write");
    expect_access(1, ADDR_STATUS, 32'hFFFF_FFFF, PROT_DATA, 1, "write to STATUS", data);
    expect_access(1, ADDR_PEAK, 32'h1234_5678, PROT_DATA, 1, "write to PEAK", data);
    reg_expect(ADDR_PEAK, 32'hFFFF_FFFF, 32'h0, "PEAK after a refused write");
    expect_access(1, ADDR_METRIC_SUM, 32'h1234_5678, PROT_DATA, 1, "write to METRIC_SUM", data);
    reg_expect(ADDR_METRIC_SUM, 32'hFFFF_FFFF, 32'h0, "METRIC_SUM after a refused write");
    expect_access(1, ADDR_TRIM, 32'h0, PROT_DATA, 1, "write to TRIM", data);
    reg_expect(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, "TRIM after a refused write");
    expect_access(1, ADDR_TEMP, 32'h0, PROT_DATA, 1, "write to TEMP", data);
    reg_expect(ADDR_TEMP, 32'h3FF, 32'(slp_temp), "TEMP after a refused write");
    expect_access(1, ADDR_COMMAND, 32'h0, PROT_DATA, 0, "COMMAND write of 0", data);
    sleep_cycles(4);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "no run after refused and empty STARTs");
    slope_probe(code, change, "apb_reset: refused SLOPE writes");
    if (change != 0) fail($sformatf("apb_reset: refused SLOPE write took effect, step %0d", change));

    // byte strobes and unused bits
    begin
      logic [31:0] unused;
      apb_transfer(1, ADDR_CONFIG, 32'hFFFF_FFFF, 4'b0001, PROT_DATA, unused, error);
      if (error) fail("CONFIG byte write refused");
      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0024_50FF, "CONFIG after a byte 0 write");
      apb_transfer(1, ADDR_CONFIG, 32'h0000_0000, 4'b0100, PROT_DATA, unused, error);
      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_50FF, "CONFIG after a byte 2 write");
      apb_transfer(1, ADDR_CONFIG, 32'hFFFF_FFFF, 4'b1010, PROT_DATA, unused, error);
      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_7FFF, "CONFIG after bytes 1 and 3");
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "CONFIG unused bits");
      config_write(CONFIG_RESET);
    end

    // START while pending
    note("apb_reset: START while pending");
    case_begin("single", 0, -1);
    start_word = 32'h1;
    expect_access(1, ADDR_COMMAND, start_word, PROT_DATA, 0, "START during a run", data);
    reg_expect(ADDR_COMMAND, 32'h1, 32'h1, "COMMAND pending");
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS pending and busy");
    expect_access(1, ADDR_COMMAND, start_word, PROT_DATA, 1, "START while pending", data);
    end_status_check = 0;
    case_end();
    end_status_check = 1;
    reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "pending START runs");
    fe_count = 0;
    fe_last_edge = -1;
    gain_failed = -1;
    figure_cycles = -1;
    figure_armed = 1;
    peak_base = peak_count;
    @(negedge clk_core);
    gain_check = 1;
    fe_enable = 1;
    case_end();

    // core reset: first cycle, during, first cycle after
    note("apb_reset: accesses into rst_core_n");
    load_case("single");
    run_config = meta[2];
    run_config[19:16] = 4'd4;
    run_config[23:20] = 4'd2;
    config_write(run_config);
    hook_access = HOOK_CORE_ASSERT;
    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "START in the first cycle of rst_core_n", data);
    hook_access = HOOK_NONE;
    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "START during rst_core_n", data);
    expect_access(1, ADDR_CONFIG, run_config, PROT_DATA, 0, "CONFIG write during rst_core_n", data);
    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 0, "TRIM read during rst_core_n", data);
    expect_access(0, ADDR_PEAK, 0, PROT_DATA, 0, "PEAK read during rst_core_n", data);
    reg_poll(ADDR_STATUS, 32'h5, 32'h4, 10, "STATUS during rst_core_n");
    #(core_reset_min());
    hook_access = HOOK_CORE_RELEASE;
    apb_transfer(1, ADDR_COMMAND, 32'h1, 4'hF, PROT_DATA, data, error);
    run_tag = 0;
    fll_ki = 4;
    fll_kp = 2;
    if (error) begin
      note("apb_reset: START in the first cycle after rst_core_n refused");
      sleep_cycles(6);
      reg_expect(ADDR_STATUS, 32'h7, 32'h0, "refused START has no effect");
      run_case("single", 0, -1);
    end else begin
      note("apb_reset: START in the first cycle after rst_core_n taken");
      reg_poll(ADDR_STATUS, 32'h3, 32'h2, sleep_reads(6), "accepted START runs");
      fe_lines = int'(meta[0]);
      fe_captures = case_captures;
      fe_last_index = CAPTURE_SAMPLES - 1;
      for (int capture = 0; capture < 32; capture++) gain_expected[capture] = meta[7][5:0];
      fe_count = 0;
      fe_last_edge = -1;
      gain_failed = -1;
      figure_cycles = -1;
      figure_armed = 1;
      peak_base = peak_count;
      run_pilots = 0;
      @(negedge clk_core);
      gain_check = 1;
      fe_enable = 1;
      case_end();
    end
    fll_e_prev = 0;
    fll_reload_pending = 0;
    fll_t = int'(pre_slp_trim);
    trim_allow_only(fll_t);
    trim_watch = 1;
    trim_probe(3, "apb_reset: trim after rst_core_n");

    // sleep reset: first cycle, during, first cycle after
    note("apb_reset: accesses into rst_sleep_n");
    code = probe_code();
    hook_access = HOOK_SLEEP_ASSERT;
    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 1, "TRIM read in the first cycle of rst_sleep_n", data);
    apb_cycles(3);
    rst_sleep_n = 1;
    wait_domains("apb_reset: sleep out of reset");
    wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
    hook_access = HOOK_SLEEP_ASSERT;
    expect_access(0, ADDR_TEMP, 0, PROT_DATA, 1, "TEMP read in the first cycle of rst_sleep_n", data);
    apb_cycles(3);
    rst_sleep_n = 1;
    wait_domains("apb_reset: sleep out of reset");
    wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
    hook_access = HOOK_SLEEP_ASSERT;
    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd91, PROT_DATA, 1,
                  "SLOPE write in the first cycle of rst_sleep_n", data);
    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd92, PROT_DATA, 1, "SLOPE write during rst_sleep_n", data);
    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 1, "TRIM read during rst_sleep_n", data);
    expect_access(0, ADDR_TEMP, 0, PROT_DATA, 1, "TEMP read during rst_sleep_n", data);
    expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "STATUS read during rst_sleep_n", data);
    if (!data[3]) fail($sformatf("STATUS %08h during rst_sleep_n", data));
    expect_access(1, ADDR_CONFIG, config_value, PROT_DATA, 0, "CONFIG write during rst_sleep_n", data);
    expect_access(0, ADDR_COMMAND, 0, PROT_DATA, 0, "COMMAND read during rst_sleep_n", data);
    expect_access(0, ADDR_PEAK, 0, PROT_DATA, 0, "PEAK read during rst_sleep_n", data);
    #(sleep_reset_min());

    // the answer in the first cycle after is free, its effect is not
    hook_access = HOOK_SLEEP_RELEASE;
    apb_transfer(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd93, 4'hF, PROT_DATA, data, error);
    slope_model[code >> 6] = error ? 0 : 93;
    slope_last = (32'(code >> 6) << 16) | 32'(slope_model[code >> 6]);
    slope_unsettled = !error;
    note($sformatf("apb_reset: SLOPE write in the first cycle after rst_sleep_n %s", error ? "refused" : "taken"));
    wait_domains("apb_reset: sleep out of reset");
    wait_trim(fll_t, 40, "apb_reset: trim resent after rst_sleep_n");
    slope_probe(code, change, "apb_reset: slope after rst_sleep_n");
    if (change != slope_model[code >> 6])
      fail($sformatf("apb_reset: SLOPE step %0d, expected %0d", change, slope_model[code >> 6]));

    // a held SLOPE write ends with an error at rst_sleep_n
    note("apb_reset: held SLOPE write into rst_sleep_n");
    slope_write((code >> 6) ^ 1, 44);
    fork
      begin
        logic [31:0] unused;
        bit held_error;
        apb_transfer(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd77, 4'hF, PROT_DATA, unused, held_error);
        if (!held_error) fail("held SLOPE write ended without apb_pslverr at rst_sleep_n");
        if (apb_waits < 2) fail("second SLOPE write was not held");
        if (apb_done_at - held_reset_at > 2.0 * apb_ns + 0.01)
          fail($sformatf("held SLOPE write ended %0.1f ns after rst_sleep_n", apb_done_at - held_reset_at));
      end
      begin
        @(posedge apb_penable);
        apb_cycles(2);
        #(rrange(0.0, apb_ns));
        held_reset_at = $realtime;
        sleep_reset_on();
        apb_cycles(4);
        rst_sleep_n = 1;
      end
    join
    slope_model[code >> 6] = 0;
    slope_unsettled = 0;
    wait_domains("apb_reset: sleep out of reset");
    wait_trim(fll_t, 40, "apb_reset: trim resent after the held write");
    slope_probe(code, change, "apb_reset: refused held SLOPE write");
    if (change != 0) fail($sformatf("apb_reset: refused held SLOPE write gave a step of %0d", change));

    // test mode
    // Every domain runs on clk_scan and the reset ports bypass their
    // synchronizers. The access right after a port moves must see it.
    note("apb_reset: test mode");
    scan_on = 0;
    #(scan_ns + 1.0);
    @(negedge clk_apb);
    scan_follow = 1;
    test_mode = 1;
    apb_cycles(4);
    reg_poll(ADDR_STATUS, 32'hC, 32'h0, 20, "test mode: STATUS domains out of reset");
    reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, 40, "test mode: TRIM");
    reg_expect(ADDR_TEMP, 32'h3FF, 32'(slp_temp), "test mode: TEMP");

    // sleep reset
    @(negedge clk_apb);
    sleep_reset_on();
    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 1, "test mode: TRIM read during rst_sleep_n", data);
    expect_access(0, ADDR_TEMP, 0, PROT_DATA, 1, "test mode: TEMP read during rst_sleep_n", data);
    expect_access(1, ADDR_SLOPE, (32'(code >> 6) << 16) | 32'd95, PROT_DATA, 1,
                  "test mode: SLOPE write during rst_sleep_n", data);
    expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "test mode: STATUS read during rst_sleep_n", data);
    if (data[3:2] != 2'b10) fail($sformatf("test mode: STATUS %08h during rst_sleep_n", data));
    @(negedge clk_apb);
    rst_sleep_n = 1;
    expect_access(0, ADDR_TRIM, 0, PROT_DATA, 0, "test mode: TRIM read after rst_sleep_n", data);
    expect_access(0, ADDR_TEMP, 0, PROT_DATA, 0, "test mode: TEMP read after rst_sleep_n", data);
    expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "test mode: STATUS read after rst_sleep_n", data);
    if (data[3:2] != 2'b00) fail($sformatf("test mode: STATUS %08h after rst_sleep_n", data));
    reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, 40, "test mode: trim resent after rst_sleep_n");

    // core reset
    @(negedge clk_apb);
    core_reset_on();
    expect_access(1, ADDR_COMMAND, 32'h1, PROT_DATA, 1, "test mode: START during rst_core_n", data);
    expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "test mode: STATUS read during rst_core_n", data);
    if (data[3:2] != 2'b01) fail($sformatf("test mode: STATUS %08h during rst_core_n", data));
    @(negedge clk_apb);
    rst_core_n = 1;
    expect_access(0, ADDR_STATUS, 0, PROT_DATA, 0, "test mode: STATUS read after rst_core_n", data);
    if (data[3:2] != 2'b00) fail($sformatf("test mode: STATUS %08h after rst_core_n", data));
    apb_cycles(40);
    reg_expect(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, "test mode: TRIM after the FLL reload");

    // APB reset
    @(negedge clk_apb);
    apb_reset_on();
    apb_cycles(3);
    @(negedge clk_apb);
    rst_apb_n = 1;
    reg_expect(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "test mode: CONFIG after rst_apb_n");
    reg_poll(ADDR_TRIM, 32'h001F_FFFF, 32'h0010_0000 | fll_t, 40, "test mode: TRIM after rst_apb_n");
  endtask

  // MAIN
  string test_names [12] = '{"workload", "stops", "resets", "reset_min", "stopped_partner", "apb_reset",
                             "dither", "single", "runs32", "bins", "slow_sleep", "agc"};

  initial begin
    real value;
    string text;
    $timeformat(-9, 0, " ns", 12);
    if ($value$plusargs("test=%s", text)) test_name = text;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if ($value$plusargs("sleep_ns=%f", value)) sleep_ns = value;
    if (test_name == "slow_sleep" && !$test$plusargs("sleep_ns=")) sleep_ns = 30517.578;
    core_half = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    apb_half = apb_ns / 2.0;
    sleep_half = real'($rtoi(sleep_ns * 500.0 + 0.5)) / 1000.0;
    scan_half = scan_ns / 2.0;
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h2545_F491;
    for (int index = 0; index < 16; index++) slope_model[index] = 0;
    for (int index = 0; index < 4; index++) step_seen[index] = 0;
    apb_timeout = int'(24.0 * sleep_ns / apb_ns) + 200;
    $display("test %s seed %0d core %0.3f ns sleep %0.3f ns", test_name, seed, period_ns, sleep_ns);

    deadline_ns = 200.0 * sleep_ns + 1.0e5;
    fork
      watchdog();
      error_limit();
      apb_server();
      register_server();
      wait_server();
      core_clock(rrange(0.0, period_ns));
      apb_clock(rrange(0.0, apb_ns));
      sleep_clock(rrange(0.0, sleep_ns));
      scan_clock(rrange(0.0, scan_ns));
    join_none

    foreach (test_names[index]) if (test_names[index] == test_name) known_test = 1;
    bring_up();
    extend_deadline(3.0e6 + 3000.0 * sleep_ns);
    if (!known_test) fail($sformatf("unknown test %s", test_name));
    ready_for_test = 1;
  end

  // Every test has its own process, so each compiles as its own function.
  bit ready_for_test = 0;
  bit known_test = 0;

  initial begin
    wait (ready_for_test);
    if (!known_test) finish_bench();
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "single") begin
      test_single();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "runs32") begin
      test_runs32();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "bins") begin
      test_bins();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "agc") begin
      test_agc();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "stops") begin
      test_stops();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "stopped_partner") begin
      test_stopped_partner();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "dither") begin
      test_dither();
      finish_bench();
    end
  end

  initial begin
    wait (ready_for_test);
    if (test_name == "slow_sleep") begin
      test_slow_sleep();
      finish_bench();
    end
  end

endmodule
