`timescale 1ns / 1ps

module scan_tb;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        clk_sleep = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic        rst_sleep_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_valid = 1'b0;
  logic [5:0]  fe_gain;
  logic        dm_peak_valid;
  logic        dm_peak_ready = 1'b0;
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
  logic [9:0]  slp_temp = '0;
  logic        slp_req = 1'b0;
  logic [19:0] slp_trim;
  logic        slp_ack;

  barrow_acq dut (.*);

  // CHAINS
  localparam int CHAINS = 8;
  localparam realtime HALF = 20ns;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int stitched;
  int flops;
  int pattern_bits;
  int cycles;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic bit next_bit(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // SHIFT
  int mismatches [CHAINS];
  int failed = 0;

  initial begin
    logic [31:0] state [CHAINS];
    int chains;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("check-scan: FAIL (no chain lengths given)");
      $fatal(1, "chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      if (length[chain] < 1) begin
        $display("check-scan: FAIL (chain %0d has no flops)", chain);
        $fatal(1, "chain lengths");
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    void'($value$plusargs("stitched=%d", stitched));
    void'($value$plusargs("flops=%d", flops));
    pattern_bits = longest + 64;
    cycles = pattern_bits + longest;

    // resets pulse through the test bypass, then stay released
    #(HALF);
    {rst_core_n, rst_apb_n, rst_sleep_n} = '0;
    #(HALF);
    {rst_core_n, rst_apb_n, rst_sleep_n} = '1;
    #(HALF);

    // Each bit is driven while the clock is low and scan_out is read at the following falling edge,
    // so the bit driven in cycle c comes out in cycle c + length - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = (cycle < pattern_bits) ? next_bit(state[chain]) : 1'b0;
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF);
      clk_scan = 1'b1;
      #(HALF);
      clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        automatic logic expected = sent[chain][bit_index] ^ invert[chain];
        automatic logic got = seen[chain][bit_index + length[chain] - 1];
        if (got !== expected) begin
          if (mismatches[chain] < 3)
            $display("chain %0d: bit %0d came out as %b, expected %b", chain, bit_index, got, expected);
          mismatches[chain]++;
        end
      end
      if (mismatches[chain]) failed++;
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], mismatches[chain], pattern_bits);
    end

    if (failed == 0) begin
      $display("check-scan: PASS (%0d chains hold %0d of %0d scan flops, longest %0d, %0d pattern bits each)",
               CHAINS, stitched, flops, longest, pattern_bits);
    end else begin
      $display("check-scan: FAIL (%0d of %0d chains shift wrong)", failed, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
