`timescale 1ns / 1ps

module wake_tb;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        clk_sleep = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic        rst_sleep_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_valid = 1'b1;
  logic [5:0]  fe_gain;
  logic        dm_peak_valid;
  logic        dm_peak_ready = 1'b1;
  logic [31:0] dm_peak_data;
  logic        dm_pilot_valid = 1'b0;
  logic        dm_pilot_ready;
  logic [31:0] dm_pilot_data = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [9:0]  slp_temp = 10'd300;
  logic        slp_req = 1'b0;
  logic [19:0] slp_trim;
  logic        slp_ack;

  barrow_acq dut (.*);

  // CLOCKS
  // The sleep period is held to 2,289 core periods (30.52 us, 0.02% from 32.768 kHz), so every sleep edge
  // keeps one phase against the core clock, and the bench moves that phase between wakes.
  // clk_sleep counts a free-running reference, which clk_core follows only while core_running is set, so the
  // sleep clock and the wake keep running when clk_core is stopped at the port.
  localparam realtime CORE_PERIOD = 13.334ns;  // half period in whole picoseconds
  localparam int SLEEP_CYCLES = 2289;
  localparam realtime SLEEP_PERIOD = SLEEP_CYCLES * CORE_PERIOD;
  localparam int LIMIT = 6;

  realtime     sleep_offset = 0.5ns;
  logic        core_reference = 1'b0;
  bit          core_running = 1'b1;
  int unsigned reference_edges = 0;
  realtime     sleep_fall_edge;  // reference edge that launched the last sleep fall

  always #(CORE_PERIOD / 2) begin
    core_reference = !core_reference;
    if (core_running) clk_core = core_reference;
  end

  // clk_apb follows its own reference in the same way, so it can be held low and restarted with whole phases.
  logic apb_reference = 1'b0;
  bit   apb_running = 1'b1;

  always #20ns begin
    apb_reference = !apb_reference;
    if (apb_running) clk_apb = apb_reference;
  end

  always @(posedge core_reference) begin
    reference_edges <= reference_edges + 1;
    if (reference_edges % SLEEP_CYCLES == 0) clk_sleep <= #(sleep_offset) 1'b1;
    if (reference_edges % SLEEP_CYCLES == SLEEP_CYCLES / 2) begin
      clk_sleep <= #(sleep_offset) 1'b0;
      sleep_fall_edge = $realtime;
    end
  end

  // EXPECTED RESULTS
  // The file holds a header, then for each variant and seed the CONFIG, the seed, and PEAK (tag 0) with
  // METRIC_SUM for every edge that may carry the first sample. tests/wake/wake_cases.py writes it.
  logic [31:0] expected [0:4095];
  int lanes;
  int seeds;
  int first_edge;
  int last_edge;

  function automatic int case_base(int rows, int seed_index);
    return 4 + (rows * seeds + seed_index) * (2 + 2 * (last_edge - first_edge + 1));
  endfunction

  // FRONT-END STREAM
  // Edge 1 is the first clk_core edge with run high at the clock controller, which is the first edge after
  // the restart when clk_core was stopped as run rose. The port carries a hash of the seed and the edge
  // number from edge 1 on, and 0 before it. Values change at the falling edge, and at the rise of run itself
  // when clk_core is low then.
  int unsigned seed;
  bit          armed = 1'b0;
  bit          streaming = 1'b0;
  int          edge_count;
  realtime     run_rise;

  function automatic logic [23:0] stream_word(int unsigned seed, int unsigned index);
    logic [31:0] x;
    x = index * 32'h9E3779B1 + seed * 32'h85EBCA77;
    x ^= x >> 16;
    x *= 32'h7FEB352D;
    x ^= x >> 15;
    x *= 32'h846CA68B;
    x ^= x >> 16;
    return x[23:0];
  endfunction

  always @(posedge dut.u_clkctl.run) begin
    if (armed) begin
      armed = 1'b0;
      streaming = 1'b1;
      edge_count = 0;
      run_rise = $realtime;
      if (!clk_core) {fe_q, fe_i} = stream_word(seed, 1);
    end
  end

  always @(posedge clk_core) begin
    if (streaming) edge_count++;
  end

  always @(negedge clk_core) begin
    if (streaming) {fe_q, fe_i} = stream_word(seed, edge_count + 1);
    else {fe_q, fe_i} = '0;
  end

  // PEAK PORT
  bit          peak_seen = 1'b0;
  logic [31:0] peak_port;
  int          peak_words = 0;  // every word taken, woken or not

  always @(posedge clk_core) begin
    if (dm_peak_valid === 1'b1 && dm_peak_ready) peak_words++;
  end

  always @(posedge clk_core) begin
    if (streaming && dm_peak_valid === 1'b1 && dm_peak_ready) begin
      peak_seen = 1'b1;
      peak_port = dm_peak_data;
      streaming = 1'b0;
    end
  end

  // APB
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_COMMAND    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_PEAK       = 12'h010;
  localparam logic [11:0] ADDR_METRIC_SUM = 12'h014;
  localparam logic [31:0] CONFIG_RESET    = 32'h0024_5081;

  // $error sets the exit status without stopping, so the verdict can still be the last line.
  task automatic verdict_fail(input string reason);
    $error("wake latency");
    $display("check-wake: FAIL (%s)", reason);
    $finish;
  endtask

  // Privileged, secure data accesses, so that COMMAND takes the write.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : '0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = 3'b001;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 1000);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      verdict_fail($sformatf("APB %s of %03h ended with pready %b pslverr %b", write ? "write" : "read",
                             address, apb_pready, apb_pslverr));
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, '0, rdata);
  endtask

  // SLEEP AND WAKE
  localparam int PHASES = 10;
  localparam int VARIANTS = 7;
  localparam int ROW_SETS = 6;

  // Variants a and b keep clk_core running through the park, the others stop it. b, c, f and g write CONFIG
  // while parked. d reuses the rows of a, whose CONFIG it also writes ahead of the park. e parks with an
  // earlier START's handshake still open, f resets the APB domain in the park and g the core.
  localparam string LABELS [VARIANTS] = '{"START only", "CONFIG and START",
                                          "CONFIG and START with clk_core stopped",
                                          "START alone with clk_core stopped",
                                          "START behind an open handshake", "rst_apb_n in the park",
                                          "rst_core_n in the park"};
  localparam int    ROWS [VARIANTS] = '{0, 1, 2, 0, 3, 4, 5};
  localparam bit    STOPPED [VARIANTS] = '{0, 0, 1, 1, 1, 1, 1};
  localparam bit    PARKED_CONFIG [VARIANTS] = '{0, 1, 1, 0, 0, 1, 1};
  localparam int    OPEN_HANDSHAKE = 4;
  localparam int    APB_RESET = 5;
  localparam int    CORE_RESET = 6;

  // Restart window by phase pair, in core periods from the rise of run: from this value to one period later.
  localparam real RESTART_FROM [PHASES / 2] = '{1.0, -2.0, -3.0, -4.0, 1.0};

  int runs = 0;
  int tag = 0;  // runs since the last core reset
  int wakes = 0;
  int late = 0;
  int undecided = 0;
  int repeated = 0;
  int worst [VARIANTS] = '{default: -1};
  string last_wake = "the reset";

  task automatic wait_ack(input logic level, input string step);
    fork
      wait (slp_ack === level);
      #2ms;
    join_any
    disable fork;
    if (slp_ack !== level) verdict_fail($sformatf("slp_ack never went %b %s", level, step));
  endtask

  function automatic string figure(int cycles);
    return cycles < 0 ? "none" : $sformatf("%0d", cycles);
  endfunction

  task automatic wait_peak();
    fork
      wait (peak_seen);
      #3ms;
    join_any
    disable fork;
    if (!peak_seen) verdict_fail("no peak word after the wake");
  endtask

  // PARK
  // Every run that the bench started has handed off its peak word once the core is parked, so a repeated
  // run shows up here, at the latest at the park after the wake that caused it.
  task automatic park();
    slp_req = 1'b1;
    wait_ack(1'b1, "after the sleep request");
    if (peak_words != runs) begin
      repeated++;
      $display("%s: %0d peak words for %0d runs at the next park", last_wake, peak_words, runs);
      tag += peak_words - runs;
      runs = peak_words;
    end
  endtask

  // CLOCK STOP
  // The port clock stops just after an edge and holds that level. It is let follow the reference again one
  // half period ahead of the restart edge, while both sit at the held level, so it restarts with whole half
  // periods and never makes a short pulse.
  realtime core_toggle = 0;

  always @(clk_core) begin
    if ($realtime - core_toggle < CORE_PERIOD / 2 - 1ps) verdict_fail("clk_core made a short pulse");
    core_toggle = $realtime;
  end

  task automatic stop_core(input logic level);
    if (level) @(posedge clk_core);
    else @(negedge clk_core);
    core_running = 1'b0;
  endtask

  task automatic restart_core(input logic level, input realtime earliest, output realtime restart);
    if (earliest - CORE_PERIOD / 2 <= $realtime) verdict_fail("the clk_core restart is due before the wake starts");
    #(earliest - CORE_PERIOD / 2 - $realtime);
    if (level) @(posedge core_reference);
    else @(negedge core_reference);
    core_running = 1'b1;
    @(clk_core);
    restart = $realtime;
  endtask

  // APB CLOCK STOP
  task automatic stop_apb();
    @(negedge clk_apb);
    apb_running = 1'b0;
  endtask

  task automatic restart_apb();
    @(negedge apb_reference);
    apb_running = 1'b1;
  endtask

  // OPEN HANDSHAKE
  // START #1 is written with clk_core running, and clk_apb stops at the falling edge after the word has left
  // and before the acknowledge can come back. The run ends and the core parks with the handshake
  // still open on the APB side, which closes only when clk_apb runs again with clk_core stopped.
  task automatic open_handshake(input logic [31:0] config_value, input logic held, input string label);
    logic        request;
    logic [31:0] data;
    int          words;
    bit          pending;

    // A design that sends CONFIG on the command link must have finished that word first, so that the
    // START is the word in flight when the clock stops.
    apb_write(ADDR_CONFIG, config_value);
    repeat (25) @(posedge clk_apb);

    request = dut.cmd_req;
    words = peak_words;
    apb_write(ADDR_COMMAND, 32'h1);
    for (int edges = 0; edges < 8 && dut.cmd_req === request; edges++) @(posedge clk_apb);
    if (dut.cmd_req === request) verdict_fail("START #1 had not left 8 clk_apb edges after its access");
    stop_apb();

    // run of START #1
    fork
      wait (peak_words != words);
      #3ms;
    join_any
    disable fork;
    if (peak_words == words) verdict_fail("no peak word from START #1 with clk_apb stopped");
    runs++;
    tag++;
    last_wake = $sformatf("%s START #1", label);

    park();
    stop_core(held);
    restart_apb();

    // START #1 done on the APB side
    pending = 1'b1;
    for (int reads = 0; reads < 20 && pending; reads++) begin
      apb_read(ADDR_COMMAND, data);
      pending = data[0];
    end
    if (pending) verdict_fail("COMMAND still reads START #1 pending after clk_apb restarted");
  endtask

  // ONE WAKE
  task automatic wake(input int phase, input int variant);
    realtime     offset;
    int          base;
    bit          changed;
    string       label;
    int          first;
    logic        held;
    real         window;
    realtime     run_due;
    realtime     restart;
    real         delay;
    string       schedule;
    logic [31:0] config_value;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] peak_register;
    logic [31:0] metric_sum;

    // eight even phases, then 1 ps after and before an edge
    if (phase < 8) offset = CORE_PERIOD * (phase + 0.5) / 8;
    else if (phase == 8) offset = 1ps;
    else offset = CORE_PERIOD - 1ps;

    // stop level and restart window
    held = phase % 2;
    window = RESTART_FROM[phase / 2];

    base = case_base(ROWS[variant], phase % seeds);
    config_value = expected[base];
    seed = expected[base + 1];
    label = $sformatf("phase %6.2f%% variant %c seed %0d", 100.0 * offset / CORE_PERIOD, "a" + variant, seed);

    // park with a pending start
    // In half the wakes of e, START #1 runs on the CONFIG of a and START #2 follows a write of its own.
    if (variant == OPEN_HANDSHAKE) begin
      changed = phase >= PHASES / 2;
      open_handshake(changed ? expected[case_base(ROWS[0], phase % seeds)] : config_value, held, label);
      if (changed) apb_write(ADDR_CONFIG, config_value);
    end else begin
      if (!PARKED_CONFIG[variant]) apb_write(ADDR_CONFIG, config_value);
      park();
      if (STOPPED[variant]) stop_core(held);
    end

    // The APB reset clears CONFIG, so the full value is written after it.
    if (variant == APB_RESET) begin
      rst_apb_n = 1'b0;
      #(3 * SLEEP_PERIOD);
      rst_apb_n = 1'b1;
      apb_read(ADDR_CONFIG, data);
      if (data !== CONFIG_RESET) verdict_fail($sformatf("CONFIG reads %08h after rst_apb_n", data));
    end

    if (PARKED_CONFIG[variant]) apb_write(ADDR_CONFIG, config_value);
    apb_write(ADDR_COMMAND, 32'h1);

    // The core reset comes after the START, since a START is refused while STATUS[2] is set.
    if (variant == CORE_RESET) begin
      rst_core_n = 1'b0;
      #(3 * SLEEP_PERIOD);
      rst_core_n = 1'b1;
      tag = 0;
    end

    apb_read(ADDR_COMMAND, data);
    if (data[0] !== 1'b1) verdict_fail("COMMAND reads no start pending while parked");

    // wake at the phase under test
    // The rise of run is due at the next sleep rise, 1,145 reference periods after the edge that launched the
    // sleep fall, and a restart ahead of it must be scheduled from that time.
    repeat (2) @(negedge clk_sleep);
    sleep_offset = offset;
    peak_seen = 1'b0;
    armed = 1'b1;
    slp_req = 1'b0;
    run_due = sleep_fall_edge + (SLEEP_CYCLES - SLEEP_CYCLES / 2) * CORE_PERIOD + offset;
    if (STOPPED[variant]) restart_core(held, run_due + window * CORE_PERIOD, restart);
    wait_peak();
    runs++;
    tag++;
    wakes++;
    last_wake = label;

    // restart against the actual rise of run
    schedule = "";
    if (STOPPED[variant]) begin
      delay = (restart - run_rise) / CORE_PERIOD;
      if (delay <= window || delay > window + 1.0)
        verdict_fail($sformatf("clk_core restarted %.3f core periods from the rise of run, outside %.0f to %.0f",
                               delay, window, window + 1.0));
      schedule = $sformatf(" clk_core held %s, restarted %.2f core periods %s run,", held ? "high" : "low",
                           delay < 0 ? -delay : delay, delay < 0 ? "before" : "after");
    end

    // result registers
    status = '0;
    for (int reads = 0; reads < 200; reads++) begin
      apb_read(ADDR_STATUS, status);
      if (status[1:0] === 2'b00 && status[6:4] === tag[2:0]) break;
    end
    if (status[1:0] !== 2'b00 || status[6:4] !== tag[2:0])
      verdict_fail($sformatf("STATUS reads %08h after the run", status));
    apb_read(ADDR_PEAK, peak_register);
    apb_read(ADDR_METRIC_SUM, metric_sum);
    if (peak_register !== peak_port)
      verdict_fail($sformatf("PEAK reads %08h, the port gave %08h", peak_register, peak_port));

    // first sample
    first = 0;
    for (int index = 0; index <= last_edge - first_edge; index++) begin
      if (expected[base + 2 + 2 * index] === {3'b000, peak_port[28:0]}
          && expected[base + 3 + 2 * index] === metric_sum) first = first_edge + index;
    end

    if (first == 0) begin
      undecided++;
      $display("%s:%s PEAK %08h METRIC_SUM %0d match no first sample at edges %0d to %0d", label, schedule,
               peak_port, metric_sum, first_edge, last_edge);
    end else begin
      $display("%s:%s run rose at %.3f us, first sample at edge %0d, %0d core cycles", label, schedule,
               run_rise / 1us, first, first - 1);
      if (first - 1 > worst[variant]) worst[variant] = first - 1;
      if (first - 1 > LIMIT) late++;
    end
    wait_ack(1'b0, "after the wake");
  endtask

  initial begin
    logic [31:0] data;
    string expect_file;
    string figures;
    int worst_all;

    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "tests/cases/wake/expect.hex";
    $readmemh(expect_file, expected);
    if ($isunknown({expected[0], expected[1], expected[2], expected[3]}))
      verdict_fail($sformatf("no header in %s", expect_file));
    {lanes, seeds, first_edge, last_edge} = {expected[0], expected[1], expected[2], expected[3]};
    if (seeds < 1 || first_edge < 1 || last_edge < first_edge || case_base(ROW_SETS, 0) > $size(expected))
      verdict_fail($sformatf("the header of %s gives no usable range", expect_file));
    if ($isunknown(expected[case_base(ROW_SETS, 0) - 1]))
      verdict_fail($sformatf("%s holds no rows for variant g", expect_file));

    #1ns;
    {rst_core_n, rst_apb_n, rst_sleep_n} = '0;
    #100us;
    {rst_core_n, rst_apb_n, rst_sleep_n} = '1;
    #200us;

    apb_read(ADDR_ID, data);
    if (data[7:0] !== 8'(lanes)) verdict_fail($sformatf("ID reads LANES %0d, the expected results are for %0d",
                                                   data[7:0], lanes));

    // running clk_core first, so that those wakes keep their times
    for (int phase = 0; phase < PHASES; phase++) begin
      wake(phase, 0);
      wake(phase, 1);
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      wake(phase, 2);
      wake(phase, 3);
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      wake(phase, OPEN_HANDSHAKE);
      wake(phase, APB_RESET);
      wake(phase, CORE_RESET);
    end

    // a last park, so that a run repeated by the last wake is counted too
    park();

    worst_all = -1;
    foreach (worst[variant]) if (worst[variant] > worst_all) worst_all = worst[variant];
    if (worst_all < 0) figures = "no first sample found";
    else figures = $sformatf("worst %0d core cycles from run to the first sample", worst_all);
    figures = $sformatf("%s, limit %0d", figures, LIMIT);
    foreach (worst[variant]) figures = $sformatf("%s, %s %s", figures, LABELS[variant], figure(worst[variant]));
    if (late == 0 && undecided == 0 && repeated == 0) begin
      $display("check-wake: PASS (%s, %0d wakes)", figures, wakes);
    end else begin
      $error("wake latency");
      $display("check-wake: FAIL (%s, %0d late, %0d undecided and %0d with a repeated run of %0d wakes)",
               figures, late, undecided, repeated, wakes);
    end
    $finish;
  end

  initial begin
    #100ms;
    verdict_fail("watchdog");
  end

endmodule
