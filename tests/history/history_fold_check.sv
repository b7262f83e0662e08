// Each lane's history clock against the clock that a history gate behind the sleep gate would give.
module history_fold_check (
  input logic clk,
  input logic root_clk,
  input logic history_clk,
  input logic entry_use,
  input logic scan_en
);

  // The history gate folds the sleep stop into its own enable, so it must pulse on exactly the edges of
  // the sleep-gated clock at which entry_use is high, and never while that clock is stopped.
  int unsigned expected = 0;
  int unsigned seen = 0;

  always @(posedge clk) if (!scan_en && entry_use) expected <= expected + 1;
  always @(posedge history_clk) if (!scan_en) seen <= seen + 1;

  always @(negedge root_clk) begin
    if (seen != expected) $error("%m: history clock pulsed %0d times where the gated core clock allowed %0d", seen, expected);
  end

endmodule

bind acq_lane history_fold_check u_history_fold_check (
  .clk         (clk),
  .root_clk    (root_clk),
  .history_clk (history_clk),
  .entry_use   (entry_use),
  .scan_en     (scan_en)
);
