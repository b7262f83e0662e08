`timescale 1ns/1ps
module xfer_tb;
  localparam int W = 72;
  logic clk_a = 0, clk_b = 0;
  logic rst_a_raw, rst_b_raw;
  initial begin rst_a_raw = 0; rst_b_raw = 0; end
  logic rst_a_n, rst_b_n;
  bit run_a = 1, run_b = 1;
  real pa = 13.3, pb = 40.0;
  logic send = 1'b1, accept = 1'b1;
  bit want_accept = 1;
  logic [W-1:0] word, data, rword;
  logic done, req, link, ack, arm, echo, valid;

  // clocks stop low
  always begin #(pa/2); if (run_a || clk_a) clk_a = !clk_a; end
  always begin #(pb/2); if (run_b || clk_b) clk_b = !clk_b; end

  acq_rst_sync u_rst_a (.clk(clk_a), .rst_n(rst_a_raw), .test_mode(1'b0), .rst_n_out(rst_a_n));
  acq_rst_sync u_rst_b (.clk(clk_b), .rst_n(rst_b_raw), .test_mode(1'b0), .rst_n_out(rst_b_n));

  acq_xfer_tx #(.WIDTH(W)) u_tx (.clk(clk_a), .rst_n(rst_a_n), .send(send), .word(word), .done(done),
    .data_o(data), .req_o(req), .link_o(link), .ack_i(ack), .arm_i(arm), .echo_i(echo));
  acq_xfer_rx #(.WIDTH(W)) u_rx (.clk(clk_b), .rst_n(rst_b_n), .req_i(req), .link_i(link), .data_i(data),
    .ack_o(ack), .arm_o(arm), .echo_o(echo), .accept(accept), .valid(valid), .word(rword));

  // OWNER: item advances only on done; stamp is unique per sender cycle
  int unsigned item = 0, stamp = 0;
  bit want = 1;

  // Requests change at falling edges only, so no race with the rising edges that sample them
  always @(negedge clk_a) send <= want;
  always @(negedge clk_b) accept <= want_accept;
  assign word = {item[15:0], stamp[19:0], ~item[15:0], ~stamp[19:0]};
  bit taken [int unsigned];
  bit grabbed [int unsigned];
  bit before_reset [int unsigned];
  bit sender_ran = 1;
  int retaken = 0;
  int unsigned last_item = 0;
  int errors = 0, takes = 0, dones = 0, stale = 0, reset_a_count = 0, reset_b_count = 0;
  int unsigned stamp_at_reset = 0;

  always @(posedge clk_a) begin
    stamp <= stamp + 1;
    if (rst_a_n && done) begin
      dones++;
      if (!grabbed.exists(data[55:36])) begin
        $display("ERROR %t: done for stamp %0d never taken (item %0d)", $time, data[55:36], data[71:56]);
        errors++;
      end
      item <= item + 1;
    end
  end

  always @(posedge clk_b) begin
    if (rst_b_n && u_rx.take) grabbed[data[55:36]] = 1;
    if (rst_b_n && valid) begin
      takes++;
      if (rword[71:36] !== ~rword[35:0]) begin
        $display("ERROR %t: mixed word %h", $time, rword);
        errors++;
      end
      if (taken.exists(rword[55:36])) begin
        $display("ERROR %t: stamp %0d taken twice", $time, rword[55:36]);
        errors++;
      end
      if (before_reset.exists(rword[55:36])) begin
        retaken++;
        if (sender_ran) begin
          $display("ERROR %t: stamp %0d taken again after a receiver reset that the sender saw", $time, rword[55:36]);
          errors++;
        end
      end
      if (rword[71:56] < last_item) begin
        $display("ERROR %t: item %0d after %0d", $time, rword[71:56], last_item);
        errors++;
      end
      if (rword[55:36] < stamp_at_reset) stale++;
      taken[rword[55:36]] = 1;
      last_item = rword[71:56];
    end
  end

  task automatic reset_a(real len);
    rst_a_raw = 0; reset_a_count++; stamp_at_reset = stamp;
    #(len);
    rst_a_raw = 1;
  endtask
  task automatic reset_b(real len);
    rst_b_raw = 0; reset_b_count++;
    before_reset = taken; taken.delete();
    sender_ran = run_a;
    #(len);
    sender_ran = sender_ran && run_a;
    rst_b_raw = 1;
  endtask
  function automatic real minlen();
    return 3.2 * ((pa > pb) ? pa : pb);
  endfunction

  // LIVENESS WINDOW
  task automatic expect_progress(int n, string what);
    int d0 = dones;
    int guard = 0;
    run_a = 1; run_b = 1; want = 1; want_accept = 1;
    while (dones < d0 + n && guard < 20000) begin
      #(pa + pb); guard++;
    end
    if (dones < d0 + n) begin
      $display("ERROR %t: no progress after %s (dones %0d)", $time, what, dones - d0);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int rounds;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 400;
    void'($urandom(seed));
    want_accept = 1;
    #100; rst_a_raw = 1; rst_b_raw = 1;
    expect_progress(20, "start");

    // R7: receiver clock stopped just after its acknowledge rose, sender reset meanwhile
    for (int k = 0; k < 20; k++) begin
      pa = 2.0 + $urandom_range(0, 600) / 10.0;
      pb = 2.0 + $urandom_range(0, 600) / 10.0;
      @(posedge ack); #(0.1); run_b = 0;
      #($urandom_range(0, 200));
      reset_a(minlen() + $urandom_range(0, 100));
      #($urandom_range(0, 300));
      run_b = 1;
      expect_progress(3, "R7 case");
    end
    $display("R7 cases done: takes %0d dones %0d", takes, dones);

    // stale request: receiver clock stopped with request seen and acknowledge low, sender reset
    for (int k = 0; k < 20; k++) begin
      pa = 2.0 + $urandom_range(0, 600) / 10.0;
      pb = 2.0 + $urandom_range(0, 600) / 10.0;
      want_accept = 0;
      wait (u_rx.req_sync && u_rx.link_sync && !u_rx.ack_q);
      @(negedge clk_b); run_b = 0;
      #($urandom_range(0, 200));
      reset_a(minlen() + $urandom_range(0, 100));
      #($urandom_range(0, 300));
      want_accept = 1;
      run_b = 1;
      expect_progress(3, "stale request case");
    end
    $display("stale cases done: takes %0d dones %0d stale takes %0d", takes, dones, stale);

    // receiver reset with the sender's word in flight
    for (int k = 0; k < 20; k++) begin
      pa = 2.0 + $urandom_range(0, 600) / 10.0;
      pb = 2.0 + $urandom_range(0, 600) / 10.0;
      @(posedge req); #($urandom_range(0, 100));
      reset_b(minlen() + $urandom_range(0, 100));
      expect_progress(3, "receiver reset");
    end

    // RANDOM: ratios, stops, resets on either side
    for (int r = 0; r < rounds; r++) begin
      int action = $urandom_range(0, 9);
      if ($urandom_range(0, 3) == 0) pa = 2.0 + $urandom_range(0, 600) / 10.0;
      if ($urandom_range(0, 3) == 0) pb = 2.0 + $urandom_range(0, 600) / 10.0;
      want = ($urandom_range(0, 7) != 0);
      want_accept = ($urandom_range(0, 5) != 0);
      if ($test$plusargs("trace")) $display("%t round %0d action %0d pa %f pb %f want %0d accept %0d", $time, r, action, pa, pb, want, want_accept);
      case (action)
        0: begin run_a = 0; #($urandom_range(1, 500)); run_a = 1; end
        1: begin run_b = 0; #($urandom_range(1, 500)); run_b = 1; end
        2: begin run_b = 0; reset_a(minlen() + $urandom_range(0, 200)); #($urandom_range(0, 200)); run_b = 1; end
        3: if ($test$plusargs("no_stopped_sender")) reset_b(minlen()); else begin run_a = 0; reset_b(minlen() + $urandom_range(0, 200)); #($urandom_range(0, 200)); run_a = 1; end
        4: reset_a(minlen() + $urandom_range(0, 200));
        5: reset_b(minlen() + $urandom_range(0, 200));
        6: fork reset_a(minlen() + $urandom_range(0, 200)); reset_b(minlen() + $urandom_range(0, 200)); join
        default: #($urandom_range(1, 800));
      endcase
      if (r % 20 == 19) expect_progress(2, "random round");
    end
    expect_progress(50, "final");
    $display("retaken across receiver reset with sender stopped %0d", retaken);
    $display("takes %0d dones %0d stale %0d sender resets %0d receiver resets %0d errors %0d", takes, dones, stale, reset_a_count, reset_b_count, errors);
    if (errors == 0) $display("XFER PASS"); else $display("XFER FAIL");
    $finish;
  end
endmodule
