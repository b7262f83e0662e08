// Peak search and metric sum over the final pass, with the demodulator's peak port.
module acq_peak #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pass_start,
  input  logic                  pass_final,
  input  logic [4:0]            pass_exp,
  input  logic [2:0]            run_tag,
  input  logic                  met_valid,
  input  logic [10:0]           met_cell,
  input  logic [LANES*10-1:0]   met_values,
  input  logic                  dm_peak_ready,
  output logic                  dm_peak_valid,
  output logic [31:0]           dm_peak_data,
  output logic [31:0]           peak_word,
  output logic [23:0]           peak_sum,
  output logic                  peak_taken
);

  localparam int LAST_CELL = 1199;

  // Candidates are padded to eight with zero metrics, which never win since a tie keeps the lower bin.
  typedef struct packed {
    logic [9:0] metric;
    logic [2:0] bin;
  } candidate_t;

  function automatic candidate_t pick(candidate_t low, candidate_t high);
    return (high.metric > low.metric) ? high : low;
  endfunction

  // INPUT REGISTERS
  logic                in_valid_q;
  logic [10:0]         in_cell_q;
  logic [LANES*10-1:0] in_values_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= met_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_cell_q   <= met_cell;
    in_values_q <= met_values;
  end

  // BIN TREE
  candidate_t lane_cand [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_cand[b].bin    = 3'(b);
      lane_cand[b].metric = (b < LANES) ? in_values_q[10*b +: 10] : 10'd0;
    end
  end

  logic        one_valid_q;
  logic        one_last_q;
  logic [10:0] one_cell_q;
  candidate_t  one_cand_q [4];
  logic [10:0] one_sum_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      one_valid_q <= 1'b0;
    end else begin
      one_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    one_last_q <= (in_cell_q == 11'(LAST_CELL));
    one_cell_q <= in_cell_q;
    for (int i = 0; i < 4; i++) begin
      one_cand_q[i] <= pick(lane_cand[2*i], lane_cand[2*i+1]);
      one_sum_q[i]  <= 11'(lane_cand[2*i].metric) + 11'(lane_cand[2*i+1].metric);
    end
  end

  logic        two_valid_q;
  logic        two_last_q;
  logic [10:0] two_cell_q;
  candidate_t  two_cand_q [2];
  logic [11:0] two_sum_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      two_valid_q <= 1'b0;
    end else begin
      two_valid_q <= one_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    two_last_q <= one_last_q;
    two_cell_q <= one_cell_q;
    for (int i = 0; i < 2; i++) begin
      two_cand_q[i] <= pick(one_cand_q[2*i], one_cand_q[2*i+1]);
      two_sum_q[i]  <= 12'(one_sum_q[2*i]) + 12'(one_sum_q[2*i+1]);
    end
  end

  logic        cell_valid_q;
  logic        cell_last_q;
  logic [10:0] cell_q;
  candidate_t  cell_cand_q;
  logic [12:0] cell_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
    end else begin
      cell_valid_q <= two_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    cell_last_q <= two_last_q;
    cell_q      <= two_cell_q;
    cell_cand_q <= pick(two_cand_q[0], two_cand_q[1]);
    cell_sum_q  <= 13'(two_sum_q[0]) + 13'(two_sum_q[1]);
  end

  // RUNNING BEST
  // Cells arrive in rising order, so only a strictly larger metric replaces the best.
  logic [9:0]  best_metric_q;
  logic [10:0] best_cell_q;
  logic [2:0]  best_bin_q;
  logic [23:0] sum_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      best_metric_q <= '0;
      best_cell_q   <= '0;
      best_bin_q    <= '0;
      sum_q         <= '0;
    end else if (cell_valid_q) begin
      sum_q <= sum_q + 24'(cell_sum_q);
      if (cell_cand_q.metric > best_metric_q) begin
        best_metric_q <= cell_cand_q.metric;
        best_cell_q   <= cell_q;
        best_bin_q    <= cell_cand_q.bin;
      end
    end
  end

  // RESULT AND PORT
  // The sequencer moves on to the next capture as the lanes finish, before the last cell
  // leaves this pipeline, so the final flag is taken at the start of the pass.
  logic        final_q;
  logic        end_q;
  logic        offer_q;
  logic        taken_q;
  logic [31:0] word_q;
  logic [23:0] total_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_q <= 1'b0;
      end_q   <= 1'b0;
      offer_q <= 1'b0;
      taken_q <= 1'b0;
      word_q  <= '0;
      total_q <= '0;
    end else begin
      end_q   <= cell_valid_q && cell_last_q;
      taken_q <= offer_q && dm_peak_ready;
      if (pass_start) begin
        final_q <= pass_final;
      end
      if (end_q && final_q) begin
        offer_q <= 1'b1;
        word_q  <= {run_tag, pass_exp, best_bin_q, best_cell_q, best_metric_q};
        total_q <= sum_q;
      end else if (dm_peak_ready) begin
        offer_q <= 1'b0;
      end
    end
  end

  assign dm_peak_valid = offer_q;
  assign dm_peak_data  = word_q;
  assign peak_word     = word_q;
  assign peak_sum      = total_q;
  assign peak_taken    = taken_q;

endmodule
