`timescale 1ns / 1ps

module xprop_tb;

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
  logic        fe_valid = 1'b0;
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
  logic [2:0]  apb_pprot = 3'b001;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [9:0]  slp_temp = 10'd300;
  logic        slp_req = 1'b0;
  logic [19:0] slp_trim;
  logic        slp_ack;

  barrow_acq dut (.*);

  // CLOCKS
  // The sleep clock runs at 1 MHz instead of 32.768 kHz to keep the run short. Every sleep crossing is a
  // handshake or a synchronized level, so only the order of the clock rates matters.
  always #6.667ns clk_core = !clk_core;
  always #20ns clk_apb = !clk_apb;
  always #500ns clk_sleep = !clk_sleep;

  // STIMULUS
  always @(posedge clk_core) begin
    fe_valid       <= ($urandom_range(3) != 0);
    fe_i           <= 12'($urandom);
    fe_q           <= 12'($urandom);
    dm_pilot_valid <= ($urandom_range(7) == 0);
    dm_pilot_data  <= $urandom;
    dm_peak_ready  <= ($urandom_range(1) == 0);
  end

  // UNKNOWN MONITOR
  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  function automatic void miss(string name);
    unknowns++;
    if (unknowns <= 10) $display("%.3f us: %s is unknown", $realtime / 1us, name);
  endfunction

  always @(posedge clk_core or negedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(fe_gain)) miss("fe_gain");
      if ($isunknown(dm_peak_valid)) miss("dm_peak_valid");
      if ($isunknown(dm_pilot_ready)) miss("dm_pilot_ready");
      if ($isunknown(apb_pready)) miss("apb_pready");
      if (apb_psel && apb_penable && $isunknown(apb_pslverr)) miss("apb_pslverr");
      if ($isunknown(slp_ack)) miss("slp_ack");
      if ($isunknown(slp_trim)) miss("slp_trim");
      if ($isunknown(scan_out)) miss("scan_out");
    end
  end

  // APB MASTER
  int apb_errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= 4'hf;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (apb_pready === 1'b0);
    rdata = apb_prdata;
    if (apb_pslverr === 1'b1) apb_errors++;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // SEQUENCE
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] SLOPE = 12'h020;

  logic [31:0] rdata;
  bit          slept = 1'b0;
  bit          started = 1'b0;

  initial begin
    // resets, released in turn
    #1ns;
    {rst_core_n, rst_apb_n, rst_sleep_n} = '0;
    #4us;
    rst_sleep_n = 1'b1;
    #1.3us;
    rst_apb_n = 1'b1;
    #0.7us;
    rst_core_n = 1'b1;
    checking = 1'b1;

    repeat (200) @(posedge clk_core);
    for (int address = 0; address < 'h20; address += 4) begin
      apb_read(12'(address), rdata);
    end
    apb_write(SLOPE, 32'h0002_0010);
    apb_write(CONFIG, 32'h0024_5080);

    // sleep with a START pending
    slp_req = 1'b1;
    fork
      wait (slp_ack === 1'b1);
      #200us;
    join_any
    disable fork;
    slept = (slp_ack === 1'b1);
    apb_write(COMMAND, 32'h1);
    #3us;
    slp_req = 1'b0;
    fork
      wait (slp_ack === 1'b0);
      #200us;
    join_any
    disable fork;

    // run a few thousand cycles
    for (int poll = 0; poll < 200 && !started; poll++) begin
      apb_read(STATUS, rdata);
      started = (rdata[1] === 1'b1);
    end
    repeat (3000) @(posedge clk_core);
    apb_read(STATUS, rdata);
    checking = 1'b0;

    if (unknowns == 0 && slept && started && apb_errors == 0) begin
      $display("check-xprop: PASS (%0d samples of the control outputs, none unknown)", samples);
    end else begin
      $display("check-xprop: FAIL (%0d unknown samples, sleep %0s, run %0s, %0d APB errors)", unknowns,
               slept ? "acknowledged" : "not acknowledged", started ? "started" : "not started", apb_errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("check-xprop: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
