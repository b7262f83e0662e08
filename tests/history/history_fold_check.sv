// The gated clocks of each lane's history and of the filter's window against the clock that a gate behind
// the sleep gate would give.
module history_fold_check #(
  parameter int GATES = 1
) (
  input logic             clk,
  input logic             root_clk,
  input logic [GATES-1:0] history_clk,
  input logic             entry_use,
  input logic             scan_en
);

  // Every such gate folds the sleep stop into its own enable (a history gate with its own copy of
  // entry_use), so each must pulse on exactly the edges of the sleep-gated clock at which its enable
  // (entry_use of the lane, advance of the filter) is high, and never while that clock is stopped.
  int unsigned expected = 0;

  always @(posedge clk) if (!scan_en && entry_use) expected <= expected + 1;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    int unsigned seen = 0;

    always @(posedge history_clk[g]) if (!scan_en) seen <= seen + 1;

    always @(negedge root_clk) begin
      if (seen != expected) begin
        $error("%m: gated clock %0d pulsed %0d times where the gated core clock allowed %0d", g, seen, expected);
      end
    end
  end

endmodule

bind acq_lane history_fold_check u_history_fold_check (
  .clk         (clk),
  .root_clk    (root_clk),
  .history_clk (history_clk),
  .entry_use   (entry_use),
  .scan_en     (scan_en)
);

bind acq_mf history_fold_check u_window_fold_check (
  .clk         (clk),
  .root_clk    (root_clk),
  .history_clk (window_clk),
  .entry_use   (advance),
  .scan_en     (scan_en)
);
