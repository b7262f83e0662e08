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
  localparam realtime CORE_PERIOD = 13.334ns;  // half period in whole picoseconds
  localparam int SLEEP_CYCLES = 2289;
  localparam int LIMIT = 6;

  realtime sleep_offset = 0.5ns;
  int unsigned core_edges = 0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #20ns clk_apb = !clk_apb;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (core_edges % SLEEP_CYCLES == 0) clk_sleep <= #(sleep_offset) 1'b1;
    if (core_edges % SLEEP_CYCLES == SLEEP_CYCLES / 2) clk_sleep <= #(sleep_offset) 1'b0;
  end

  // MEASUREMENT
  // Core cycles are counted as rising edges of clk_core after the rise of run at the clock controller, up
  // to and including the first gated edge at the intake's input register.
  bit      measuring = 1'b0;
  int      wakes = 0;
  int      edges;
  realtime run_rise;
  realtime first_edge;

  always @(posedge dut.u_clkctl.run) begin
    if (!measuring) begin
      measuring = 1'b1;
      edges = 0;
      run_rise = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (measuring) edges++;
  end

  always @(posedge dut.u_intake.clk) begin
    if (measuring && fe_valid) begin
      measuring = 1'b0;
      first_edge = $realtime;
      wakes++;
    end
  end

  // SLEEP AND WAKE
  localparam int PHASES = 10;

  int worst = 0;
  int failed = 0;

  task automatic wait_ack(input logic level, input string step);
    fork
      wait (slp_ack === level);
      #2ms;
    join_any
    disable fork;
    if (slp_ack !== level) begin
      $display("check-wake: FAIL (slp_ack never went %b %s)", level, step);
      $fatal(1, "sleep handshake");
    end
  endtask

  initial begin
    #1ns;
    {rst_core_n, rst_apb_n, rst_sleep_n} = '0;
    #100us;
    {rst_core_n, rst_apb_n, rst_sleep_n} = '1;
    #200us;

    for (int phase = 0; phase < PHASES; phase++) begin
      // eight even phases, then 1 ps after and before an edge
      realtime offset;
      int done_before;
      if (phase < 8) offset = CORE_PERIOD * (phase + 0.5) / 8;
      else if (phase == 8) offset = 1ps;
      else offset = CORE_PERIOD - 1ps;

      slp_req = 1'b1;
      wait_ack(1'b1, "after the sleep request");
      @(negedge clk_sleep);
      sleep_offset = offset;
      done_before = wakes;
      slp_req = 1'b0;
      wait (wakes > done_before);
      #1ns;
      if (dut.u_intake.fe_valid_q !== 1'b1) begin
        $display("phase %0d: the intake did not take fe_valid at its first edge", phase);
        failed++;
      end
      $display("phase %4.1f%%: run rose at %.3f us, first sample %0d core cycles later (%.2f periods)",
               100.0 * offset / CORE_PERIOD, run_rise / 1us, edges,
               (first_edge - run_rise) / CORE_PERIOD);
      if (edges > worst) worst = edges;
      if (edges > LIMIT) failed++;
      wait_ack(1'b0, "after the wake");
      #100us;
    end

    if (failed == 0) begin
      $display("check-wake: PASS (at most %0d core cycles from run to the first sample over %0d phases, limit %0d)",
               worst, PHASES, LIMIT);
    end else begin
      $display("check-wake: FAIL (%0d of %0d wakes late or without a sample, worst %0d core cycles, limit %0d)",
               failed, PHASES, worst, LIMIT);
      $error("wake latency");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("check-wake: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
