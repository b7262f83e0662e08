// NPSS matched filter over the capture, broadcasting four segment sums per hypothesis and set.
module acq_mf (
  input  logic        clk,
  input  logic        root_clk,  // ungated core root
  input  logic        clk_open,  // enable of the sleep gate in front of clk
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [95:0] cap_dout,
  output logic        mf_rd_en,
  output logic [1:0]  mf_rd_sel,
  output logic [8:0]  mf_rd_addr,
  output logic        bc_valid,
  output logic        bc_plus,
  output logic [79:0] bc_seg,
  output logic        bc_first,
  output logic        bc_last
);

  import acq_tables_pkg::*;

  // The count runs 18 hypotheses ahead of n while the window fills at the normal rate,
  // so the reads keep one fixed phase from the first word to the last.
  localparam int LEAD  = 18;
  localparam int FINAL = LEAD + 2570;

  // SCHEDULE
  logic        active_q;
  logic        plus_q;      // second cycle of a hypothesis
  logic [11:0] count_q;     // n + LEAD
  logic        live_q;      // n >= 0
  logic        first;
  logic        last;
  logic        advance;

  assign first   = (count_q == 12'(LEAD));
  assign last    = (count_q == 12'(FINAL));
  assign advance = active_q && plus_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      plus_q   <= 1'b0;
      count_q  <= '0;
      live_q   <= 1'b0;
    end else if (pass_start) begin
      active_q <= 1'b1;
      plus_q   <= 1'b0;
      count_q  <= '0;
      live_q   <= 1'b0;
    end else if (active_q) begin
      plus_q <= !plus_q;
      if (plus_q) begin
        count_q <= count_q + 12'd1;
        if (last) begin
          active_q <= 1'b0;
          live_q   <= 1'b0;
        end else if (count_q == 12'(LEAD - 1)) begin
          live_q <= 1'b1;
        end
      end
    end
  end

  // CAPTURE READS
  // Word w is read in the second cycle of count 2w and enters the window at the end of count 2w + 1.
  logic       rd_en_q;
  logic [1:0] rd_sel_q;
  logic [8:0] rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q   <= 1'b0;
      rd_sel_q  <= '0;
      rd_addr_q <= '0;
    end else begin
      rd_en_q <= active_q && !plus_q && !count_q[0];
      if (pass_start) begin
        rd_sel_q  <= '0;
        rd_addr_q <= '0;
      end else if (rd_en_q) begin
        if (rd_sel_q == 2'd2) begin
          rd_sel_q  <= '0;
          rd_addr_q <= rd_addr_q + 9'd1;
        end else begin
          rd_sel_q <= rd_sel_q + 2'd1;
        end
      end
    end
  end

  assign mf_rd_en   = rd_en_q;
  assign mf_rd_sel  = rd_sel_q;
  assign mf_rd_addr = rd_addr_q;

  // Two cycles after the read the select has moved on by one macro.
  logic [31:0] word_in;

  always_comb begin
    case (rd_sel_q)
      2'd0:    word_in = cap_dout[95:64];
      2'd1:    word_in = cap_dout[31:0];
      default: word_in = cap_dout[63:32];
    endcase
  end

  // SAMPLE WINDOW
  // Samples are {Q, I}. Entries 16 and 17 hold the word read ahead. Like the lanes' history gates, the
  // window's gate takes the ungated root and folds the sleep gate's enable into its own, so the window
  // registers pass one gate and not the sleep gate as well.
  logic        window_clk;
  logic [15:0] window_q [18];

  acq_icg u_window_gate (
    .clk     (root_clk),
    .en      (advance && clk_open),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 16; i++) begin
      window_q[i] <= window_q[i+1];
    end
    if (count_q[0]) begin
      window_q[16] <= word_in[15:0];
      window_q[17] <= word_in[31:16];
    end else begin
      window_q[16] <= window_q[17];
    end
  end

  // SEGMENT CORRELATION
  // Pairs of taps are summed first, so each stage stays near one 8x8 multiply-add.
  logic signed [7:0]  x_re [16];
  logic signed [7:0]  x_im [16];
  logic signed [3:0]  r_re [16];
  logic signed [3:0]  r_im [16];
  logic signed [12:0] duo_re [8];
  logic signed [12:0] duo_im [8];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      x_re[t] = $signed(window_q[t][7:0]);
      x_im[t] = $signed(window_q[t][15:8]);
      r_re[t] = plus_q ? ref_plus_re(t) : ref_minus_re(t);
      r_im[t] = plus_q ? ref_plus_im(t) : ref_minus_im(t);
    end
    for (int p = 0; p < 8; p++) begin
      duo_re[p] = x_re[2*p] * r_re[2*p] + x_im[2*p] * r_im[2*p]
                + x_re[2*p+1] * r_re[2*p+1] + x_im[2*p+1] * r_im[2*p+1];
      duo_im[p] = x_im[2*p] * r_re[2*p] - x_re[2*p] * r_im[2*p]
                + x_im[2*p+1] * r_re[2*p+1] - x_re[2*p+1] * r_im[2*p+1];
    end
  end

  logic               duo_valid_q;
  logic               duo_plus_q;
  logic               duo_first_q;
  logic               duo_last_q;
  logic signed [12:0] duo_re_q [8];
  logic signed [12:0] duo_im_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duo_valid_q <= 1'b0;
    end else begin
      duo_valid_q <= live_q;
    end
  end

  always_ff @(posedge clk) begin
    duo_plus_q  <= plus_q;
    duo_first_q <= first;
    duo_last_q  <= last;
    for (int k = 0; k < 8; k++) begin
      duo_re_q[k] <= duo_re[k];
      duo_im_q[k] <= duo_im[k];
    end
  end

  // BROADCAST REGISTERS
  logic [79:0] seg;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic signed [13:0] sum_re;
      logic signed [13:0] sum_im;
      sum_re = 14'(duo_re_q[2*s]) + 14'(duo_re_q[2*s+1]);
      sum_im = 14'(duo_im_q[2*s]) + 14'(duo_im_q[2*s+1]);
      seg[20*s +: 10]      = 10'(sum_re >>> 4);
      seg[20*s + 10 +: 10] = 10'(sum_im >>> 4);
    end
  end

  logic        bc_valid_q;
  logic        bc_plus_q;
  logic        bc_first_q;
  logic        bc_last_q;
  logic [79:0] bc_seg_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= duo_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    bc_plus_q  <= duo_plus_q;
    bc_first_q <= duo_first_q;
    bc_last_q  <= duo_last_q;
    bc_seg_q   <= seg;
  end

  assign bc_valid = bc_valid_q;
  assign bc_plus  = bc_plus_q;
  assign bc_seg   = bc_seg_q;
  assign bc_first = bc_first_q;
  assign bc_last  = bc_last_q;

endmodule
