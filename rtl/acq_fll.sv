// Frequency-locked loop on the pilot cross-products, with the trim link to the sleep unit.
module acq_fll
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dm_pilot_valid,
  input  logic [31:0] dm_pilot_data,
  output logic        dm_pilot_ready,
  input  logic [3:0]  cfg_ki,
  input  logic [3:0]  cfg_kp,
  input  logic        park_req,
  input  logic        woken,
  input  logic        sleep_ready,
  output logic        quiet,
  output logic        trim_req_o,
  output logic        trim_link_o,
  output logic [20:0] trim_data_o,
  input  logic        trim_ack_i,
  input  logic        trim_arm_i,
  input  logic        trim_echo_i,
  input  logic        rld_req_i,
  input  logic        rld_link_i,
  input  logic [20:0] rld_data_i,
  output logic        rld_ack_o,
  output logic        rld_arm_o,
  output logic        rld_echo_o
);

  // pipeline valid bits
  logic               input_valid_q;
  logic               product_valid_q;
  logic               error_valid_q;
  logic               terms_valid_q;
  logic               step_valid_q;

  // pipeline data, written before read
  logic signed [15:0] re_q;
  logic signed [15:0] im_q;
  logic [3:0]         ki_q;
  logic [3:0]         kp_q;
  logic [15:0]        prod_ll_q;
  logic signed [15:0] prod_lh_q;
  logic signed [15:0] prod_hl_q;
  logic signed [15:0] prod_hh_q;
  logic signed [16:0] error_q;
  logic signed [16:0] integral_q;
  logic signed [17:0] delta_q;
  logic signed [17:0] step_q;

  // loop state
  logic signed [16:0] error_prev_q;
  logic [19:0]        trim_q;
  logic               waiting_q;   // reload not yet answered
  logic               ask_q;       // request word still to be delivered
  logic               current_q;   // launch register holds a trim the sleep unit has
  logic               hold_q;      // a word may be in flight
  logic               ready_seen_q;

  logic               accept;
  logic               ready_rise;
  logic signed [31:0] product;
  logic signed [21:0] trim_sum;
  logic               differ;
  logic               send;
  logic               trim_done;
  logic               asked;       // word in flight is a request
  reload_t            reload;
  logic               reload_valid;

  // PILOT INPUT
  assign dm_pilot_ready = !waiting_q && !park_req && !woken && !input_valid_q && !product_valid_q && !error_valid_q;
  assign accept = dm_pilot_valid && dm_pilot_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      re_q <= dm_pilot_data[15:0];
      im_q <= dm_pilot_data[31:16];
      ki_q <= cfg_ki;
      kp_q <= cfg_kp;
    end
  end

  // MULTIPLY
  // Four 8x8 partial products, summed in the next stage.
  always_ff @(posedge clk) begin
    prod_ll_q <= re_q[7:0] * im_q[7:0];
    prod_lh_q <= $signed({1'b0, re_q[7:0]}) * $signed(im_q[15:8]);
    prod_hl_q <= $signed(re_q[15:8]) * $signed({1'b0, im_q[7:0]});
    prod_hh_q <= $signed(re_q[15:8]) * $signed(im_q[15:8]);
  end

  assign product = ($signed({prod_hh_q, 16'd0}))
                 + ($signed({{8{prod_lh_q[15]}}, prod_lh_q, 8'd0}))
                 + ($signed({{8{prod_hl_q[15]}}, prod_hl_q, 8'd0}))
                 + ($signed({16'd0, prod_ll_q}));

  always_ff @(posedge clk) begin
    error_q <= 17'(product >>> 15);
  end

  // LOOP FILTER
  always_ff @(posedge clk) begin
    integral_q <= error_q >>> ki_q;
    delta_q    <= 18'(error_q) - 18'(error_prev_q);
    step_q     <= 18'(integral_q) + (delta_q >>> kp_q);
  end

  assign trim_sum = $signed({2'b00, trim_q}) + 22'(step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q   <= 1'b0;
      product_valid_q <= 1'b0;
      error_valid_q   <= 1'b0;
      terms_valid_q   <= 1'b0;
      step_valid_q    <= 1'b0;
    end else begin
      input_valid_q   <= accept;
      product_valid_q <= input_valid_q;
      error_valid_q   <= product_valid_q;
      terms_valid_q   <= error_valid_q;
      step_valid_q    <= terms_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_prev_q <= '0;
    end else if (error_valid_q) begin
      error_prev_q <= error_q;
    end
  end

  // TRIM REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_q <= TRIM_RESET;
    end else if (reload_valid && waiting_q && reload.valid) begin
      trim_q <= reload.trim;
    end else if (step_valid_q) begin
      if (trim_sum < 0) begin
        trim_q <= '0;
      end else if (trim_sum > 22'sh0fffff) begin
        trim_q <= '1;
      end else begin
        trim_q <= trim_sum[19:0];
      end
    end
  end

  // RELOAD HANDSHAKE
  // A request is repeated when the sleep unit comes back from reset, since its answer may be lost.
  assign ready_rise = sleep_ready && !ready_seen_q;
  assign asked      = trim_data_o[20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
      waiting_q    <= 1'b1;
      ask_q        <= 1'b1;
    end else begin
      ready_seen_q <= sleep_ready;
      if (woken) begin
        waiting_q <= 1'b1;
        ask_q     <= 1'b1;
      end else if (reload_valid && waiting_q) begin
        waiting_q <= 1'b0;
        ask_q     <= 1'b0;
      end else if (ready_rise && waiting_q) begin
        ask_q <= 1'b1;
      end else if (trim_done && asked) begin
        ask_q <= 1'b0;
      end
    end
  end

  // TRIM SENDER
  // The launch register remembers the last trim sent, so no copy is kept here.
  assign differ = !current_q || (trim_data_o != {1'b0, trim_q});
  assign send   = (waiting_q ? ask_q : differ) || hold_q;
  assign quiet  = !waiting_q && !send && !input_valid_q && !product_valid_q && !error_valid_q && !terms_valid_q && !step_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q    <= 1'b0;
      current_q <= 1'b0;
    end else begin
      hold_q <= send && !trim_done;
      if (!trim_link_o || (ready_rise && !waiting_q)) begin
        current_q <= 1'b0;
      end else if (trim_done && !asked) begin
        current_q <= 1'b1;
      end
    end
  end

  acq_xfer_tx #(.WIDTH(21)) u_trim (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (send),
    .word   ({waiting_q, trim_q}),
    .done   (trim_done),
    .data_o (trim_data_o),
    .req_o  (trim_req_o),
    .link_o (trim_link_o),
    .ack_i  (trim_ack_i),
    .arm_i (trim_arm_i),
    .echo_i (trim_echo_i)
  );

  // RELOAD RECEIVER
  acq_xfer_rx #(.WIDTH(21)) u_reload (
    .clk    (clk),
    .rst_n  (rst_n),
    .req_i  (rld_req_i),
    .link_i (rld_link_i),
    .data_i (rld_data_i),
    .ack_o  (rld_ack_o),
    .arm_o (rld_arm_o),
    .echo_o (rld_echo_o),
    .accept (1'b1),
    .valid  (reload_valid),
    .word   (reload)
  );

endmodule
