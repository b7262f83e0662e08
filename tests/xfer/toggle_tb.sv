`timescale 1ns/1ps
module toggle_tb;
  localparam int W = 128;

  // why an owed word must still be taken, weakest first
  localparam int CARRIED = 1;  // in flight across a sender reset
  localparam int OVER    = 2;  // the sender loaded the next word over it
  localparam int DONE    = 3;  // the sender reported it done

  // CLOCKS
  // Periods are whole multiples of 0.1 ns, so every edge falls on a 50 ps grid. The bench moves resets and
  // clock stops only at 13 ps past a grid point, so that no port changes at the instant of an edge and the
  // scoreboard needs no tie rule.
  logic clk_tx = 0, clk_rx = 0;
  real period_tx = 10.0, period_rx = 30.0;
  bit run_tx = 1, run_rx = 1;
  logic stop_level_tx = 0, stop_level_rx = 0;

  always begin #(period_tx / 2); if (run_tx || clk_tx !== stop_level_tx) clk_tx = !clk_tx; end
  always begin #(period_rx / 2); if (run_rx || clk_rx !== stop_level_rx) clk_rx = !clk_rx; end

  // RESETS
  logic rst_tx_port_n, rst_rx_port_n;
  initial begin rst_tx_port_n = 0; rst_rx_port_n = 0; end
  logic rst_tx_n, rst_rx_n, receiver_up;

  acq_rst_sync u_rst_tx (.clk(clk_tx), .rst_n(rst_tx_port_n), .test_mode(1'b0), .rst_n_out(rst_tx_n));
  acq_rst_sync u_rst_rx (.clk(clk_rx), .rst_n(rst_rx_port_n), .test_mode(1'b0), .rst_n_out(rst_rx_n));
  acq_rst_sync u_receiver_flag (.clk(clk_tx), .rst_n(rst_rx_port_n), .test_mode(1'b0), .rst_n_out(receiver_up));

  // PAIR
  logic send = 0, accept = 1;
  logic done, req, ack, valid;
  logic [W-1:0] word, data, received;

  acq_toggle_tx #(.WIDTH(W)) u_tx (.clk(clk_tx), .rst_n(rst_tx_n), .receiver_up(receiver_up), .send(send),
    .word(word), .done(done), .data_o(data), .req_o(req), .ack_i(ack));
  acq_toggle_rx #(.WIDTH(W)) u_rx (.clk(clk_rx), .rst_n(rst_rx_n), .req_i(req), .data_i(data), .ack_o(ack),
    .accept(accept), .valid(valid), .word(received));

  // USER
  // The user keeps its item until done, through resets too, and the stamp makes every sender cycle's word unique.
  int unsigned item = 0, stamp = 0;
  bit want = 1, want_accept = 1;

  assign word = {item, stamp, ~item, ~stamp};

  always @(posedge clk_tx) begin
    stamp <= stamp + 1;
    send <= want;
    if (rst_tx_n === 1'b1 && done === 1'b1) item <= item + 1;
  end

  always @(negedge clk_rx) accept <= want_accept;

  // SCOREBOARD STATE
  logic [W-1:0] loaded [int unsigned];
  int load_epoch [int unsigned];
  bit taken [int unsigned];
  bit done_seen [int unsigned];
  int owed [int unsigned];

  bit started = 0;
  int rx_epoch = 0;
  logic last_req;
  logic [W-1:0] last_data;
  bit any_load = 0, any_take = 0;
  int unsigned last_stamp = 0, last_taken_stamp = 0, last_taken_item = 0;
  bit done_since_load = 0, reset_since_load = 0;
  bit staged = 0;                   // a word in the launch register since the last reset, not yet launched
  logic [127:0] staged_word;
  int ready_edges = 0;
  logic send_at_edge;
  logic [W-1:0] word_at_edge;
  logic accept_before = 1;

  int errors = 0, loads = 0, takes = 0, cut_takes = 0, dones = 0, clears = 0, lost = 0, carried = 0, resent = 0;
  int tx_resets = 0, rx_resets = 0, overlaps = 0, tx_stops = 0, rx_stops = 0, stops_high = 0, stops_in_reset = 0;
  int locked_rounds = 0, near_rounds = 0, free_rounds = 0;
  real slowest_first_done = 0;

  function automatic void fail(string message);
    $display("ERROR %.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic int unsigned stamp_of(logic [W-1:0] value);
    return value[95:64];
  endfunction

  function automatic bit in_flight();
    return any_load && !taken.exists(last_stamp) && load_epoch[last_stamp] == rx_epoch;
  endfunction

  function automatic void owe(int unsigned key, int reason);
    if (!owed.exists(key) || owed[key] < reason) owed[key] = reason;
  endfunction

  function automatic string reason_name(int reason);
    case (reason)
      CARRIED: return "carried across a sender reset";
      OVER:    return "loaded over by the next word";
      default: return "reported done";
    endcase
  endfunction

  // SENDER SIDE
  always @(posedge clk_tx) begin
    send_at_edge = send;
    word_at_edge = word;
    if (rst_tx_n === 1'b1 && receiver_up === 1'b1) ready_edges++;
    else ready_edges = 0;
    if (started) begin
      if ($isunknown({req, ack})) fail("X on the request or the acknowledge at a sender edge");
      if (rst_tx_n === 1'b1 && $isunknown(done)) fail("X on done");
      if (rst_tx_n === 1'b1 && done === 1'b1) report_done();
    end
  end

  always @(negedge rst_tx_n or negedge receiver_up) begin
    ready_edges = 0;
    staged = 0;
  end

  function automatic void report_done();
    int unsigned key;
    dones++;
    done_since_load = 1;
    if ($isunknown(data)) begin
      fail("done before any load");
      return;
    end
    key = stamp_of(data);
    if (!loaded.exists(key)) begin
      fail($sformatf("done for stamp %0d, which was never loaded", key));
      return;
    end
    if (done_seen.exists(key)) fail($sformatf("done twice for stamp %0d", key));
    done_seen[key] = 1;
    if (!taken.exists(key)) begin
      if (load_epoch[key] != rx_epoch) fail($sformatf("done for stamp %0d, lost to a receiver reset", key));
      else owe(key, DONE);
    end
  endfunction

  // Loads are recognized 4 ps after the request or the launch register moves, once both have settled. The
  // launch register may take the word at an earlier edge than the request's change (a staged word), or at
  // the same edge.
  always @(req or data) begin
    #0.004;
    if (started) observe_sender();
  end

  function automatic void observe_sender();
    bit req_moved = (req !== last_req);
    bit data_moved = (data !== last_data);
    if (!req_moved && !data_moved) return;
    if ($isunknown(req) || $isunknown(data)) fail("X on the request or the launch register");
    else if (req_moved && data_moved) begin
      record_stage();
      record_load();
    end else if (data_moved) begin
      if (req !== ack) fail($sformatf("launch register changed while the request differs from the acknowledge"));
      else record_stage();
    end else if (req === 1'b0 && receiver_up === 1'b0) clears++;
    else if (staged) record_load();
    else fail($sformatf("request level moved to %b with no word staged since the last reset", req));
    last_req = req;
    last_data = data;
  endfunction

  // A word enters the launch register only while the user asks, as the user's word, outside reset.
  function automatic void record_stage();
    int unsigned key = stamp_of(data);
    if (rst_tx_n !== 1'b1 || receiver_up !== 1'b1) fail($sformatf("stamp %0d loaded in reset", key));
    if (send_at_edge !== 1'b1) fail($sformatf("stamp %0d loaded without send", key));
    if (data !== word_at_edge) fail($sformatf("launch register %h is not the user's word %h", data, word_at_edge));
    staged = 1;
    staged_word = data;
  endfunction

  // The request changes only for the word staged last, outside reset, and once the acknowledge synchronizer
  // has refilled.
  function automatic void record_load();
    int unsigned key = stamp_of(data);
    loads++;
    if (rst_tx_n !== 1'b1 || receiver_up !== 1'b1) fail($sformatf("stamp %0d launched in reset", key));
    else if (ready_edges < 3)
      fail($sformatf("stamp %0d launched %0d edges after reset, before the acknowledge synchronizer refilled", key, ready_edges - 1));
    if (data !== staged_word) fail($sformatf("launched %h, which is not the word staged last", data));
    staged = 0;
    if (loaded.exists(key)) fail($sformatf("stamp %0d loaded twice", key));
    if (any_load) begin
      if (!done_since_load && !reset_since_load)
        fail($sformatf("stamp %0d loaded with no done or reset since stamp %0d", key, last_stamp));
      else if (data[127:96] == loaded[last_stamp][127:96] && !reset_since_load)
        fail($sformatf("item %0d loaded again at its own done, with no reset between", data[127:96]));
      if (in_flight()) owe(last_stamp, OVER);
    end
    loaded[key] = data;
    load_epoch[key] = rx_epoch;
    any_load = 1;
    last_stamp = key;
    done_since_load = 0;
    reset_since_load = 0;
  endfunction

  // RECEIVER SIDE
  always @(posedge clk_rx) begin
    if (started) begin
      if (rst_rx_n === 1'b1 && $isunknown({valid, ack})) fail("X on valid or the acknowledge at a receiver edge");
      if (rst_rx_n === 1'b0 && (valid !== 1'b0 || ack !== 1'b0)) fail("receiver not cleared in its reset");
      if (rst_rx_n === 1'b1 && valid === 1'b1) record_take();
    end
    accept_before = accept;
  end

  // A registered valid may follow accept by one edge, so either this edge's accept or the last one's will do.
  function automatic void record_take();
    int unsigned key = stamp_of(received);
    takes++;
    if (accept !== 1'b1 && accept_before !== 1'b1) fail("word taken while accept was low");
    if ($isunknown(received)) begin
      fail($sformatf("X in the taken word %h", received));
      return;
    end
    if (received[127:64] !== ~received[63:0]) fail($sformatf("mixed word %h taken", received));
    if (!loaded.exists(key)) begin
      fail($sformatf("stamp %0d taken, which no load made", key));
      return;
    end
    if (loaded[key] !== received) fail($sformatf("stamp %0d taken as %h, loaded as %h", key, received, loaded[key]));
    if (taken.exists(key)) fail($sformatf("stamp %0d taken twice", key));
    if (load_epoch[key] != rx_epoch)
      fail($sformatf("stamp %0d taken after a receiver reset that came after its load", key));
    if (any_take && key <= last_taken_stamp)
      fail($sformatf("stamp %0d taken after stamp %0d", key, last_taken_stamp));
    if (any_take && received[127:96] == last_taken_item) resent++;
    if (owed.exists(key)) begin
      if (owed[key] == CARRIED) carried++;
      owed.delete(key);
    end
    taken[key] = 1;
    any_take = 1;
    last_taken_stamp = key;
    last_taken_item = received[127:96];
  endfunction

  // The receiver's reset reaches the request level through the flag at once, with either clock stopped.
  always @(negedge rst_rx_port_n) begin
    #0.004;
    if (started) begin
      if (req !== 1'b0) fail("request level not cleared by the receiver reset");
      if (ack !== 1'b0 || valid !== 1'b0) fail("receiver not cleared at its reset");
    end
  end

  // RESET AND STOP STEPS
  // pause() ends 13 ps past the 50 ps grid, never on an edge.
  task automatic pause(real delay);
    longint now_ps = longint'($realtime * 1000.0);
    longint target = now_ps + longint'(delay * 1000.0);
    target = (target / 50) * 50 + 13;
    if (target < now_ps) target += 50;
    #((target - now_ps) / 1000.0);
  endtask

  function automatic real minimum_length();
    return 3.0 * ((period_tx > period_rx) ? period_tx : period_rx);
  endfunction

  function automatic real reset_length();
    if ($urandom_range(0, 1)) return minimum_length();
    return minimum_length() + $urandom_range(0, 30) * 0.1 * minimum_length();
  endfunction

  task automatic reset_tx(real length);
    pause(0);
    rst_tx_port_n = 0;
    tx_resets++;
    if (!rst_rx_port_n) overlaps++;
    reset_since_load = 1;
    if (in_flight()) owe(last_stamp, CARRIED);
    pause(length);
    rst_tx_port_n = 1;
  endtask

  // A valid still high when the receiver's reset comes counts as a take. The consumer shares that reset, so a
  // word cut off here and one taken at the next edge and then reset end the same way.
  task automatic reset_rx(real length);
    pause(0);
    if (started && rst_rx_n === 1'b1 && valid === 1'b1) begin
      cut_takes++;
      record_take();
    end
    rst_rx_port_n = 0;
    rx_resets++;
    if (!rst_tx_port_n) overlaps++;
    reset_since_load = 1;
    foreach (owed[key])
      if (owed[key] != CARRIED) fail($sformatf("stamp %0d, %s, lost to a receiver reset", key, reason_name(owed[key])));
    owed.delete();
    if (in_flight()) lost++;
    rx_epoch++;
    pause(length);
    rst_rx_port_n = 1;
  endtask

  task automatic stop_tx(real length);
    pause(0);
    stop_level_tx = $urandom_range(0, 1);
    run_tx = 0;
    tx_stops++;
    stops_high += stop_level_tx;
    if (!rst_tx_port_n || !rst_rx_port_n) stops_in_reset++;
    pause(length);
    run_tx = 1;
  endtask

  task automatic stop_rx(real length);
    pause(0);
    stop_level_rx = $urandom_range(0, 1);
    run_rx = 0;
    rx_stops++;
    stops_high += stop_level_rx;
    if (!rst_tx_port_n || !rst_rx_port_n) stops_in_reset++;
    pause(length);
    run_rx = 1;
  endtask

  // TRIGGERS
  // Each step may start at a random time, at a load, at a change of the acknowledge, at an edge of either
  // reset port, or 13 ps after or 37 ps before an edge of either clock. A trigger that does not come in
  // time is dropped.
  task automatic trigger(int kind, real timeout);
    fork
      case (kind)
        1: @(req or data);
        2: @(ack);
        3: @(rst_tx_port_n);
        4: @(rst_rx_port_n);
        5: @(posedge clk_tx);
        6: @(posedge clk_rx);
        7: begin @(posedge clk_tx); pause(period_tx - 0.05); end
        8: begin @(posedge clk_rx); pause(period_rx - 0.05); end
        default: pause($urandom_range(0, 1000) * timeout / 1000.0);
      endcase
      #(timeout);
    join_any
    disable fork;
  endtask

  function automatic real period_of(int hundreds);
    return hundreds * 0.1;
  endfunction

  task automatic pick_periods();
    int mode = $urandom_range(0, 3);
    int fast = $urandom_range(20, 200);
    int slow = 3 * fast;
    if (mode == 1) slow += $urandom_range(0, 1) ? $urandom_range(1, 5) : -$urandom_range(1, 5);
    if (mode >= 2) begin
      fast = $urandom_range(20, 600);
      slow = $urandom_range(20, 600);
      free_rounds++;
    end else if (mode == 1) near_rounds++;
    else locked_rounds++;
    if ($urandom_range(0, 1)) begin
      period_tx = period_of(fast);
      period_rx = period_of(slow);
    end else begin
      period_tx = period_of(slow);
      period_rx = period_of(fast);
    end
  endtask

  // PROGRESS
  // With both resets released and both clocks running, the first done may wait for the reset synchronizers
  // and the acknowledge refill (5 sender cycles), for a word carried across a sender reset to be taken and
  // acknowledged (5 receiver and 5 sender cycles), and for the next word's own round trip (the same again).
  // That is under 16 cycles of each clock, and every later done needs one round trip. The bound adds margin:
  // 20 periods of each clock for the first done and 10 for each one after it.
  task automatic expect_progress(int count, string what);
    int first = dones;
    real deadline, started_at, wait_cycles;
    pause(0);
    run_tx = 1;
    run_rx = 1;
    want = 1;
    want_accept = 1;
    deadline = $realtime + (20 + 10 * (count - 1)) * (period_tx + period_rx);
    started_at = $realtime;
    while (dones == first && $realtime < deadline) #(period_tx);
    if (dones > first) begin
      wait_cycles = ($realtime - started_at) / (period_tx + period_rx);
      if (wait_cycles > slowest_first_done) slowest_first_done = wait_cycles;
    end
    while (dones < first + count && $realtime < deadline) #(period_tx);
    if (dones < first + count)
      fail($sformatf("no progress after %s: %0d of %0d dones with periods %.1f and %.1f ns", what, dones - first,
                     count, period_tx, period_rx));

    // a registered valid can trail the sender's done by a receiver cycle
    #(2 * period_rx);
    foreach (owed[key]) fail($sformatf("stamp %0d, %s, never taken (%s)", key, reason_name(owed[key]), what));
    owed.delete();
  endtask

  // RANDOM ROUND
  task automatic user_pattern(real span);
    real stop_time = $realtime + span;
    while ($realtime < stop_time) begin
      want = ($urandom_range(0, 3) != 0);
      #($urandom_range(1, 400));
    end
  endtask

  task automatic accept_pattern(real span);
    real stop_time = $realtime + span;
    if ($urandom_range(0, 2) == 0) begin
      want_accept = 0;
      #($urandom_range(200, 5000));
      want_accept = 1;
    end else while ($realtime < stop_time) begin
      want_accept = ($urandom_range(0, 4) != 0);
      #($urandom_range(1, 300));
    end
  endtask

  task automatic random_round();
    real span = $urandom_range(200, 4000);
    if ($urandom_range(0, 2) == 0) pick_periods();
    fork
      user_pattern(span);
      accept_pattern(span);
      if ($urandom_range(0, 99) < 35) begin
        trigger($urandom_range(0, 8), span);
        reset_tx(reset_length());
      end
      if ($urandom_range(0, 99) < 35) begin
        trigger($urandom_range(0, 8), span);
        reset_rx(reset_length());
      end
      if ($urandom_range(0, 99) < 35) begin
        trigger($urandom_range(0, 8), span);
        stop_tx($urandom_range(1, 5000));
      end
      if ($urandom_range(0, 99) < 35) begin
        trigger($urandom_range(0, 8), span);
        stop_rx($urandom_range(1, 5000));
      end
    join
  endtask

  // WATCHDOG
  initial begin
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 400;
    #(1ms + rounds * 40us);
    fail("watchdog: the run did not finish");
    $display("TOGGLE FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    int seed;
    int rounds;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 400;
    void'($urandom(seed));

    #1;
    last_req = req;
    last_data = data;
    started = 1;
    pause(100);
    rst_tx_port_n = 1;
    rst_rx_port_n = 1;
    expect_progress(20, "start");

    // SENDER RESET WITH A WORD IN FLIGHT
    for (int k = 0; k < 20; k++) begin
      pick_periods();
      trigger(1, 50 * (period_tx + period_rx));
      pause($urandom_range(0, 10) * 0.1 * period_tx);
      if (k % 2) begin
        stop_level_rx = $urandom_range(0, 1);
        run_rx = 0;
        rx_stops++;
        stops_high += stop_level_rx;
      end
      fork
        reset_tx(reset_length());
        if (k % 4 == 3) stop_tx(minimum_length() + $urandom_range(0, 500));
      join
      pause($urandom_range(0, 500));
      run_rx = 1;
      expect_progress(3, "a sender reset with a word in flight");
    end

    // RECEIVER RESET WITH THE SENDER CLOCK STOPPED
    for (int k = 0; k < 20; k++) begin
      pick_periods();
      trigger(1, 50 * (period_tx + period_rx));
      pause($urandom_range(0, 10) * 0.1 * period_tx);
      stop_level_tx = $urandom_range(0, 1);
      run_tx = 0;
      tx_stops++;
      stops_high += stop_level_tx;
      pause($urandom_range(0, 200));
      reset_rx(reset_length());
      pause($urandom_range(0, 10) * period_rx);
      run_tx = 1;
      expect_progress(3, "a receiver reset with the sender clock stopped");
    end

    // RECEIVER RESET AFTER A TAKE, BEFORE THE DONE
    for (int k = 0; k < 20; k++) begin
      pick_periods();
      trigger(2, 50 * (period_tx + period_rx));
      pause($urandom_range(0, 30) * 0.1 * (k % 2 ? period_tx : period_rx));
      reset_rx(reset_length());
      expect_progress(3, "a receiver reset after a take");
    end

    // BOTH RESETS, A CLOCK STOPPED AT A RELEASE
    for (int k = 0; k < 20; k++) begin
      pick_periods();
      fork
        reset_tx(reset_length());
        begin
          pause($urandom_range(0, 20) * 0.1 * minimum_length());
          reset_rx(reset_length());
        end
        begin
          trigger($urandom_range(3, 4), 10 * minimum_length());
          trigger($urandom_range(3, 4), 10 * minimum_length());
          if (k % 2) stop_tx($urandom_range(1, 3000));
          else stop_rx($urandom_range(1, 3000));
        end
      join
      expect_progress(3, "overlapping resets");
    end
    $display("directed cases: loads %0d takes %0d dones %0d carried %0d lost %0d resent %0d", loads, takes, dones,
             carried, lost, resent);

    // RANDOM ROUNDS
    for (int r = 0; r < rounds; r++) begin
      random_round();
      expect_progress(2, $sformatf("random round %0d", r));
    end
    expect_progress(50, "the last round");

    // VERDICT
    if (takes == 0 || dones == 0) fail("no words transferred");
    if (carried == 0) fail("no word was carried across a sender reset");
    if (lost == 0) fail("no word was lost to a receiver reset");
    if (resent == 0) fail("no word was resent after a lost done");
    $display("rounds %0d, period picks: locked %0d, near-locked %0d, free %0d", rounds, locked_rounds, near_rounds, free_rounds);
    $display("loads %0d takes %0d (cut by a receiver reset %0d) dones %0d clears %0d carried %0d lost %0d resent %0d",
             loads, takes, cut_takes, dones, clears, carried, lost, resent);
    $display("sender resets %0d receiver resets %0d overlapping %0d", tx_resets, rx_resets, overlaps);
    $display("sender stops %0d receiver stops %0d (held high %0d, begun in a reset %0d)", tx_stops, rx_stops, stops_high,
             stops_in_reset);
    $display("slowest first done after a window opened: %.1f periods of each clock", slowest_first_done);
    $display("simulated %.3f ms, errors %0d", $realtime / 1.0e6, errors);
    if (errors == 0) $display("TOGGLE PASS");
    else $display("TOGGLE FAIL");
    $finish;
  end
endmodule
