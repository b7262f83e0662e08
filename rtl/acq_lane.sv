// Frequency-bin lane: segment rotation, symbol-spaced products, magnitude and metric accumulation.
module acq_lane #(
  parameter int LANES = 5,
  parameter int BIN   = 0
) (
  input  logic        clk,
  input  logic        root_clk,  // ungated core root
  input  logic        clk_open,  // enable of the sleep gate in front of clk
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bc_valid,
  input  logic        bc_plus,
  input  logic [79:0] bc_seg,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [2:0]  run_shift,
  input  logic        pass_start,
  input  logic        pass_first,
  input  logic        pass_halve,
  input  logic [4:0]  pass_exp,
  output logic        ram_csb,
  output logic        ram_web,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_din,
  input  logic [31:0] ram_dout,
  output logic        met_valid,
  output logic [10:0] met_cell,
  output logic [9:0]  met_value,
  output logic        over,
  output logic        done
);

  import acq_tables_pkg::*;

  // BIN CONSTANTS
  localparam bit USE_PLUS = !bin_minus_set(LANES, BIN);
  localparam logic signed [7:0] W0_RE = seg_cos(LANES, BIN, 0);
  localparam logic signed [7:0] W0_IM = seg_sin(LANES, BIN, 0);
  localparam logic signed [7:0] W1_RE = seg_cos(LANES, BIN, 1);
  localparam logic signed [7:0] W1_IM = seg_sin(LANES, BIN, 1);
  localparam logic signed [7:0] W2_RE = seg_cos(LANES, BIN, 2);
  localparam logic signed [7:0] W2_IM = seg_sin(LANES, BIN, 2);
  localparam logic signed [7:0] W3_RE = seg_cos(LANES, BIN, 3);
  localparam logic signed [7:0] W3_IM = seg_sin(LANES, BIN, 3);
  localparam logic signed [7:0] TURN_RE = turn_cos(LANES, BIN);
  localparam logic signed [7:0] TURN_IM = turn_sin(LANES, BIN);

  // Multiplier k takes pair k in the first half of a hypothesis and pair k + 5 in the second.
  localparam int DEPTH = 172;
  localparam int TAP_A [10] = '{154, 137, 120, 102, 85, 68, 51, 34, 17, 0};
  localparam int TAP_C [10] = '{171, 154, 137, 120, 102, 85, 68, 51, 34, 17};

  // INPUT REGISTERS
  logic        in_use_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [79:0] in_seg_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use_q <= 1'b0;
    end else begin
      in_use_q <= bc_valid && (bc_plus == USE_PLUS);
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= bc_first;
    in_last_q  <= bc_last;
    in_seg_q   <= bc_seg;
  end

  // SEGMENT ROTATION
  logic signed [9:0]  seg_re [4];
  logic signed [9:0]  seg_im [4];
  logic signed [18:0] rot_re;
  logic signed [18:0] rot_im;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seg_re[s] = $signed(in_seg_q[20*s +: 10]);
      seg_im[s] = $signed(in_seg_q[20*s + 10 +: 10]);
    end
    rot_re = seg_re[0] * W0_RE - seg_im[0] * W0_IM + seg_re[1] * W1_RE - seg_im[1] * W1_IM
           + seg_re[2] * W2_RE - seg_im[2] * W2_IM + seg_re[3] * W3_RE - seg_im[3] * W3_IM;
    rot_im = seg_re[0] * W0_IM + seg_im[0] * W0_RE + seg_re[1] * W1_IM + seg_im[1] * W1_RE
           + seg_re[2] * W2_IM + seg_im[2] * W2_RE + seg_re[3] * W3_IM + seg_im[3] * W3_RE;
  end

  logic               sum_use_q;
  logic               sum_first_q;
  logic               sum_last_q;
  logic signed [12:0] sum_re_q;    // A >>> 6
  logic signed [12:0] sum_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_use_q <= 1'b0;
    end else begin
      sum_use_q <= in_use_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_first_q <= in_first_q;
    sum_last_q  <= in_last_q;
    sum_re_q    <= 13'(rot_re >>> 6);
    sum_im_q    <= 13'(rot_im >>> 6);
  end

  // SCALE AND CLAMP
  logic signed [12:0] scaled_re;
  logic signed [12:0] scaled_im;
  logic signed [5:0]  m_re;
  logic signed [5:0]  m_im;

  always_comb begin
    scaled_re = sum_re_q >>> run_shift;
    scaled_im = sum_im_q >>> run_shift;
    if (scaled_re > 13'sd31) begin
      m_re = 6'sd31;
    end else if (scaled_re < -13'sd31) begin
      m_re = -6'sd31;
    end else begin
      m_re = scaled_re[5:0];
    end
    if (scaled_im > 13'sd31) begin
      m_im = 6'sd31;
    end else if (scaled_im < -13'sd31) begin
      m_im = -6'sd31;
    end else begin
      m_im = scaled_im[5:0];
    end
  end

  // SET ALIGNMENT
  // Minus-set lanes see their data one cycle before plus-set lanes. They hold each entry for one
  // cycle, so that every lane runs the same schedule and the peak unit sees all bins at once.
  logic [11:0] entry;
  logic        entry_use;
  logic        entry_first;
  logic        entry_last;

  if (USE_PLUS) begin : g_plus
    assign entry       = {m_im, m_re};
    assign entry_use   = sum_use_q;
    assign entry_first = sum_first_q;
    assign entry_last  = sum_last_q;
  end else begin : g_minus
    logic [11:0] entry_q;
    logic        use_q;
    logic        first_q;
    logic        last_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        use_q <= 1'b0;
      end else begin
        use_q <= sum_use_q;
      end
    end

    always_ff @(posedge clk) begin
      entry_q <= {m_im, m_re};
      first_q <= sum_first_q;
      last_q  <= sum_last_q;
    end

    assign entry       = entry_q;
    assign entry_use   = use_q;
    assign entry_first = first_q;
    assign entry_last  = last_q;
  end

  // M HISTORY
  // Entries are {im, re}. The whole history moves once per hypothesis on its own gated clock. Its gate takes
  // the ungated root and the sleep gate's enable as well, so that 2,064 registers pass one gate fewer. Both
  // enables are latched in the same low phase of the root, so the history clock pulses on exactly the edges
  // of clk at which entry_use is high.
  logic        history_clk;
  logic [11:0] history_q [DEPTH];

  acq_icg u_history_gate (
    .clk     (root_clk),
    .en      (entry_use && clk_open),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_q[0] <= entry;
    for (int i = 1; i < DEPTH; i++) begin
      history_q[i] <= history_q[i-1];
    end
  end

  // HISTORY FILL AND PHASE
  logic [7:0] fill_q;      // entries since the first hypothesis, saturating
  logic       even_m_q;    // newest hypothesis m is even
  logic       last_m_q;
  logic       half_a_q;    // first of the two product cycles
  logic       half_b_q;    // second of the two product cycles
  logic       full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q   <= '0;
      even_m_q <= 1'b0;
      last_m_q <= 1'b0;
      half_a_q <= 1'b0;
      half_b_q <= 1'b0;
    end else begin
      half_a_q <= entry_use;
      half_b_q <= half_a_q;
      if (entry_use) begin
        last_m_q <= entry_last;
        if (entry_first) begin
          fill_q   <= '0;
          even_m_q <= 1'b1;
        end else begin
          even_m_q <= !even_m_q;
          if (!full) begin
            fill_q <= fill_q + 8'd1;
          end
        end
      end
    end
  end

  assign full = (fill_q == 8'(DEPTH - 1));

  // SYMBOL PRODUCTS
  logic signed [5:0]  ar [5];
  logic signed [5:0]  ai [5];
  logic signed [5:0]  cr [5];
  logic signed [5:0]  ci [5];
  logic signed [11:0] prod_re [5];
  logic signed [11:0] prod_im [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [11:0] a_entry;
      logic [11:0] c_entry;
      a_entry = half_a_q ? history_q[TAP_A[k]] : history_q[TAP_A[k+5]];
      c_entry = half_a_q ? history_q[TAP_C[k]] : history_q[TAP_C[k+5]];
      ar[k] = $signed(a_entry[5:0]);
      ai[k] = $signed(a_entry[11:6]);
      cr[k] = $signed(c_entry[5:0]);
      ci[k] = $signed(c_entry[11:6]);
      prod_re[k] = ar[k] * cr[k] + ai[k] * ci[k];
      prod_im[k] = ai[k] * cr[k] - ar[k] * ci[k];
    end
  end

  logic               prod_valid_q;
  logic               prod_half_q;   // products of the first half
  logic               prod_odd_q;    // timing hypothesis h = m - 171 is odd
  logic               prod_last_q;
  logic signed [11:0] prod_re_q [5];
  logic signed [11:0] prod_im_q [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
    end else begin
      prod_valid_q <= (half_a_q || half_b_q) && full;
    end
  end

  always_ff @(posedge clk) begin
    prod_half_q <= half_a_q;
    prod_odd_q  <= even_m_q;
    prod_last_q <= last_m_q;
    for (int k = 0; k < 5; k++) begin
      prod_re_q[k] <= prod_re[k];
      prod_im_q[k] <= prod_im[k];
    end
  end

  // TURN BACK AND SIGNED SUM
  // The cover signs are + + + - + in the first half and - + + - - in the second, so multiplier 3 always subtracts.
  logic signed [19:0] turn_re;
  logic signed [19:0] turn_im;
  logic signed [12:0] sub_re;
  logic signed [12:0] sub_im;
  logic signed [13:0] add_re;
  logic signed [13:0] add_im;

  always_comb begin
    turn_re = prod_re_q[3] * TURN_RE - prod_im_q[3] * TURN_IM;
    turn_im = prod_re_q[3] * TURN_IM + prod_im_q[3] * TURN_RE;
    if (prod_half_q) begin
      sub_re = 13'(turn_re >>> 6);
      sub_im = 13'(turn_im >>> 6);
      add_re = 14'(prod_re_q[0]) + 14'(prod_re_q[1]) + 14'(prod_re_q[2]) + 14'(prod_re_q[4]);
      add_im = 14'(prod_im_q[0]) + 14'(prod_im_q[1]) + 14'(prod_im_q[2]) + 14'(prod_im_q[4]);
    end else begin
      sub_re = 13'(prod_re_q[3]);
      sub_im = 13'(prod_im_q[3]);
      add_re = 14'(prod_re_q[1]) + 14'(prod_re_q[2]) - 14'(prod_re_q[0]) - 14'(prod_re_q[4]);
      add_im = 14'(prod_im_q[1]) + 14'(prod_im_q[2]) - 14'(prod_im_q[0]) - 14'(prod_im_q[4]);
    end
  end

  logic               part_valid_q;
  logic               part_half_q;
  logic               part_odd_q;
  logic               part_last_q;
  logic signed [13:0] part_add_re_q;
  logic signed [13:0] part_add_im_q;
  logic signed [12:0] part_sub_re_q;
  logic signed [12:0] part_sub_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= prod_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    part_half_q   <= prod_half_q;
    part_odd_q    <= prod_odd_q;
    part_last_q   <= prod_last_q;
    part_add_re_q <= add_re;
    part_add_im_q <= add_im;
    part_sub_re_q <= sub_re;
    part_sub_im_q <= sub_im;
  end

  // The first half starts the sum and the second half completes Z.
  logic               z_valid_q;
  logic               z_odd_q;
  logic               z_last_q;
  logic signed [15:0] z_re_q;
  logic signed [15:0] z_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid_q <= 1'b0;
    end else begin
      z_valid_q <= part_valid_q && !part_half_q;
    end
  end

  always_ff @(posedge clk) begin
    z_odd_q  <= part_odd_q;
    z_last_q <= part_last_q;
    z_re_q   <= (part_half_q ? 16'sd0 : z_re_q) + 16'(part_add_re_q) - 16'(part_sub_re_q);
    z_im_q   <= (part_half_q ? 16'sd0 : z_im_q) + 16'(part_add_im_q) - 16'(part_sub_im_q);
  end

  // MAGNITUDE
  logic [14:0] abs_re;
  logic [14:0] abs_im;
  logic [14:0] mag_re_big;
  logic [14:0] mag_im_big;

  assign abs_re     = 15'(z_re_q[15] ? -z_re_q : z_re_q);
  assign abs_im     = 15'(z_im_q[15] ? -z_im_q : z_im_q);
  assign mag_re_big = abs_re + (abs_im >> 1);
  assign mag_im_big = abs_im + (abs_re >> 1);

  logic       mag_valid_q;
  logic       mag_odd_q;
  logic       mag_last_q;
  logic [8:0] mag_q;       // mag >> 6

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
    end else begin
      mag_valid_q <= z_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mag_odd_q  <= z_odd_q;
    mag_last_q <= z_last_q;
    mag_q      <= 9'(((abs_re >= abs_im) ? mag_re_big : mag_im_big) >> 6);
  end

  // CELL VALUE
  logic       cell_valid_q;
  logic       cell_last_q;
  logic [8:0] mag_even_q;
  logic [8:0] value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
    end else begin
      cell_valid_q <= mag_valid_q && mag_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    cell_last_q <= mag_last_q;
    value_q     <= (mag_q > mag_even_q) ? mag_q : mag_even_q;
    if (mag_valid_q && !mag_odd_q) begin
      mag_even_q <= mag_q;
    end
  end

  // ACCUMULATION
  // The old word is read two cycles ahead of its first cell, so that cell takes its old value
  // straight from the read data. The word register then shifts each new metric in at the top.
  logic [1:0]  slot_q;      // cell position in the word
  logic [8:0]  word_q;
  logic [10:0] cell_q;
  logic [29:0] word_data_q;
  logic [29:0] source;
  logic [9:0]  old_value;
  logic [9:0]  kept;
  logic [8:0]  added;
  logic [9:0]  metric;
  logic        write_now;
  logic        read_now;

  logic [1:0] spare_unused;  // bits 31:30 are always written as 0

  assign spare_unused = ram_dout[31:30];
  assign source    = (slot_q == 2'd0) ? ram_dout[29:0] : word_data_q;
  assign old_value = pass_first ? 10'd0 : source[9:0];
  assign kept      = pass_halve ? (old_value >> 1) : old_value;
  assign added     = value_q >> pass_exp;
  assign metric    = kept + 10'(added);
  assign write_now = cell_valid_q && (slot_q == 2'd2);
  assign read_now  = part_valid_q && !part_half_q && part_odd_q && (slot_q == 2'd0) && !pass_first;

  always_ff @(posedge clk) begin
    if (cell_valid_q) begin
      word_data_q <= {metric, source[29:10]};
    end
  end

  logic last_write_q;
  logic valid_q;
  logic over_q;
  logic done_q;
  logic csb_q;
  logic web_q;
  logic [8:0] addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q       <= '0;
      word_q       <= '0;
      cell_q       <= '0;
      valid_q      <= 1'b0;
      over_q       <= 1'b0;
      last_write_q <= 1'b0;
      done_q       <= 1'b0;
      csb_q        <= 1'b1;
      web_q        <= 1'b1;
      addr_q       <= '0;
    end else begin
      valid_q      <= cell_valid_q;
      last_write_q <= write_now && cell_last_q;
      done_q       <= last_write_q;
      if (pass_start) begin
        slot_q <= '0;
        word_q <= '0;
        cell_q <= '1;
        over_q <= 1'b0;
      end else if (cell_valid_q) begin
        slot_q <= (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;
        cell_q <= cell_q + 11'd1;
        if (metric[9]) begin
          over_q <= 1'b1;
        end
        if (slot_q == 2'd2) begin
          word_q <= word_q + 9'd1;
        end
      end

      // one write or read per word
      csb_q <= !(write_now || read_now);
      web_q <= !write_now;
      if (write_now || read_now) begin
        addr_q <= word_q;
      end
    end
  end

  assign ram_csb   = csb_q;
  assign ram_web   = web_q;
  assign ram_addr  = addr_q;
  assign ram_din   = {2'b00, word_data_q};
  assign met_valid = valid_q;
  assign met_cell  = cell_q;
  assign met_value = word_data_q[29:20];
  assign over      = over_q;
  assign done      = done_q;

endmodule
