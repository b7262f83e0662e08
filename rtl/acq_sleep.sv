// Sleep unit: run and park levels, trim keeping and temperature correction.
module acq_sleep
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  slp_temp,
  input  logic        slp_req,
  output logic [19:0] slp_trim,
  output logic        slp_ack,
  output logic        run,
  output logic        ready,
  input  logic        parked,
  input  logic        trim_req_i,
  input  logic        trim_link_i,
  input  logic [20:0] trim_data_i,
  output logic        trim_ack_o,
  output logic        trim_arm_o,
  output logic        trim_echo_o,
  output logic        rld_req_o,
  output logic        rld_link_o,
  output logic [20:0] rld_data_o,
  input  logic        rld_ack_i,
  input  logic        rld_arm_i,
  input  logic        rld_echo_i,
  output logic        snp_req_o,
  output logic        snp_link_o,
  output logic [30:0] snp_data_o,
  input  logic        snp_ack_i,
  input  logic        snp_arm_i,
  input  logic        snp_echo_i,
  input  logic        slo_req_i,
  input  logic        slo_link_i,
  input  logic [15:0] slo_data_i,
  output logic        slo_ack_o,
  output logic        slo_arm_o,
  output logic        slo_echo_o
);

  typedef enum logic [2:0] {
    REBUILD_0,
    REBUILD_1,
    REBUILD_2,
    AWAKE,
    PARKING,
    ASLEEP,
    WAKING
  } state_t;

  state_t             state_q;
  logic               run_q;
  logic               ready_q;
  logic               ack_q;
  logic [9:0]         temp_q;
  logic [9:0]         reference_q;
  logic [19:0]        trim_q;
  logic               trim_valid_q;
  logic signed [11:0] slope_q [16];
  logic               answer_q;     // reload word owed to the FLL
  logic               snap_current_q;

  logic               parked_sync;
  logic               enter_asleep;
  logic               trim_arrived;
  trim_t              trim_word;
  logic               slope_arrived;
  slope_t             slope_word;
  logic               reload_done;
  logic               snap_done;
  logic               step;
  logic               step_up;
  logic               step_down;
  logic [9:0]         reference_below;
  logic signed [11:0] slope;
  logic signed [21:0] stepped;
  snapshot_t          snapshot;

  // INPUTS
  acq_sync #(.RESET_VALUE(1'b0)) u_parked_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (parked),
    .q     (parked_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      temp_q <= '0;
    end else begin
      temp_q <= slp_temp;
    end
  end

  // STATE MACHINE
  // After reset the unit waits until the parked synchronizer has refilled, then follows the core.
  assign enter_asleep = parked_sync && ((state_q == PARKING) || ((state_q == REBUILD_2) && slp_req));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= REBUILD_0;
      run_q   <= 1'b0;
      ready_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        REBUILD_0: begin
          state_q <= REBUILD_1;
        end
        REBUILD_1: begin
          state_q <= REBUILD_2;
        end
        REBUILD_2: begin
          ready_q <= 1'b1;
          if (!parked_sync) begin
            state_q <= AWAKE;
            run_q   <= 1'b1;
          end else if (enter_asleep) begin
            state_q <= ASLEEP;
            ack_q   <= 1'b1;
          end else begin
            state_q <= WAKING;
            run_q   <= 1'b1;
          end
        end
        AWAKE: begin
          if (slp_req) begin
            state_q <= PARKING;
            run_q   <= 1'b0;
          end
        end
        PARKING: begin
          if (enter_asleep) begin
            state_q <= ASLEEP;
            ack_q   <= 1'b1;
          end
        end
        ASLEEP: begin
          if (!slp_req) begin
            state_q <= WAKING;
            run_q   <= 1'b1;
          end
        end
        default: begin
          if (!parked_sync) begin
            state_q <= AWAKE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign run     = run_q;
  assign ready   = ready_q;
  assign slp_ack = ack_q;

  // TEMPERATURE STEPS
  // Both directions use the segment of the lower code, so a step down undoes the same step up.
  assign step            = (state_q == ASLEEP) && slp_req && parked_sync;
  assign step_up         = reference_q < temp_q;
  assign step_down       = reference_q > temp_q;
  assign reference_below = reference_q - 10'd1;
  assign slope           = step_up ? slope_q[reference_q[9:6]] : slope_q[reference_below[9:6]];
  assign stepped         = step_up ? ($signed({2'b00, trim_q}) + 22'(slope)) : ($signed({2'b00, trim_q}) - 22'(slope));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_q <= '0;
    end else if (enter_asleep) begin
      reference_q <= temp_q;
    end else if (step && step_up) begin
      reference_q <= reference_q + 10'd1;
    end else if (step && step_down) begin
      reference_q <= reference_below;
    end
  end

  // TRIM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_q       <= TRIM_RESET;
      trim_valid_q <= 1'b0;
    end else if (trim_arrived && !trim_word.request) begin
      trim_q       <= trim_word.trim;
      trim_valid_q <= 1'b1;
    end else if (step && (step_up || step_down)) begin
      if (stepped < 0) begin
        trim_q <= '0;
      end else if (stepped > 22'sh0fffff) begin
        trim_q <= '1;
      end else begin
        trim_q <= stepped[19:0];
      end
    end
  end

  assign slp_trim = trim_q;

  acq_xfer_rx #(.WIDTH(21)) u_trim (
    .clk    (clk),
    .rst_n  (rst_n),
    .req_i  (trim_req_i),
    .link_i (trim_link_i),
    .data_i (trim_data_i),
    .ack_o  (trim_ack_o),
    .arm_o (trim_arm_o),
    .echo_o (trim_echo_o),
    .accept (1'b1),
    .valid  (trim_arrived),
    .word   (trim_word)
  );

  // RELOAD ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= (trim_arrived && trim_word.request) || (answer_q && !reload_done);
    end
  end

  acq_xfer_tx #(.WIDTH(21)) u_reload (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (answer_q),
    .word   ({trim_valid_q, trim_q}),
    .done   (reload_done),
    .data_o (rld_data_o),
    .req_o  (rld_req_o),
    .link_o (rld_link_o),
    .ack_i  (rld_ack_i),
    .arm_i (rld_arm_i),
    .echo_i (rld_echo_i)
  );

  // SLOPE TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        slope_q[index] <= '0;
      end
    end else if (slope_arrived) begin
      for (int index = 0; index < 16; index++) begin
        if (slope_word.index == index) slope_q[index] <= slope_word.slope;
      end
    end
  end

  acq_xfer_rx #(.WIDTH(16)) u_slope (
    .clk    (clk),
    .rst_n  (rst_n),
    .req_i  (slo_req_i),
    .link_i (slo_link_i),
    .data_i (slo_data_i),
    .ack_o  (slo_ack_o),
    .arm_o (slo_arm_o),
    .echo_o (slo_echo_o),
    .accept (1'b1),
    .valid  (slope_arrived),
    .word   (slope_word)
  );

  // SNAPSHOT
  // The launch register holds the last snapshot sent, and a lost link forces a resend.
  assign snapshot = '{valid: trim_valid_q, trim: trim_q, temp: temp_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_current_q <= 1'b0;
    end else if (!snp_link_o) begin
      snap_current_q <= 1'b0;
    end else if (snap_done) begin
      snap_current_q <= 1'b1;
    end
  end

  acq_xfer_tx #(.WIDTH(31)) u_snapshot (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (!snap_current_q || (snp_data_o != snapshot)),
    .word   (snapshot),
    .done   (snap_done),
    .data_o (snp_data_o),
    .req_o  (snp_req_o),
    .link_o (snp_link_o),
    .ack_i  (snp_ack_i),
    .arm_i (snp_arm_i),
    .echo_i (snp_echo_i)
  );

endmodule
